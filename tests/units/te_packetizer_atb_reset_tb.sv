// ============================================================================
// te_packetizer_atb_reset_tb.sv : OVERFLOWED of te_packetizer at ATB resets
// ============================================================================

module te_packetizer_atb_reset_tb;

  import te_pkg::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int ATB_RESET_CYCLES  = 8;
  localparam int ATB_DIVIDE        = 4;
  localparam int RESET_STAGES      = 7;
  localparam int EARLIEST_RELEASE  = -4;
  localparam int LATEST_RELEASE    = 10;
  localparam int WATCH_EDGES       = 12;

  // Edges of the packer's drop flag after the first edge out of the C7 reset
  localparam int DROP_EARLY = -3;
  localparam int DROP_LATE  = 3;
  localparam int DROP_NEVER = 1000;

  // ==========================================================================
  // Clock
  // ==========================================================================
  logic core_clk = 1'b0;

  always begin
    #0.266 core_clk = 1'b1;
    #0.267 core_clk = 1'b0;
  end

  // ==========================================================================
  // Resets to C7
  // ==========================================================================
  // core_rst_n passes seven core_clk registers to reach reset_c7_n. atb_rst_n
  // is taken at every fourth edge, the atb_clk edges, by the te_fifo
  // register that the unit copies six times, so both arrive as sampled at
  // one edge.
  logic                  core_rst_n = 1'b0;
  logic                  atb_rst_n  = 1'b0;
  logic [RESET_STAGES:1] core_stage = '0;
  logic                  atb_rst_q  = 1'b0;
  int                    core_edge  = 0;

  always @(posedge core_clk) begin
    core_edge++;
    core_stage <= {core_stage[RESET_STAGES-1:1], core_rst_n};
    if (core_edge % ATB_DIVIDE == 0)
      atb_rst_q <= atb_rst_n;
  end

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic reset_c7_n;
  logic fifo_drop = 1'b0;
  logic overflowed;

  assign reset_c7_n = core_stage[RESET_STAGES];

  te_packetizer dut (
    .core_clk                 (core_clk),
    .scan_en                  (1'b0),
    .reset_c7_n               (reset_c7_n),
    .bundle_c7                ('0),
    .context_changed          (1'b0),
    .forced_due               (1'b0),
    .timestamp                (64'd0),
    .bundle_sent              (),
    .forced_taken             (),
    .trace_stopped            (),
    .restart_room             (1'b1),
    .queue_drop               (1'b0),
    .soft_sync_c10            (1'b0),
    .fill_bound               (8'd0),
    .fifo_drop                (fifo_drop),
    .atb_rst_atb_n            (atb_rst_q),
    .overflow_clear           (1'b0),
    .overflowed               (overflowed),
    .pkt_valid                (),
    .pkt_forced_sync          (),
    .pkt_soft_allowed         (),
    .pkt_overflow             (),
    .pkt_mark                 (),
    .pkt_context              (),
    .pkt_trace_on             (),
    .pkt_target0              (),
    .pkt_target1              (),
    .pkt_exception            (),
    .pkt_isa                  (),
    .pkt_reference_load       (),
    .pkt_sync_slack           (),
    .pkt_trace_on_size        (),
    .pkt_trace_on_size_prior  (),
    .pkt_target0_size         (),
    .pkt_target0_size_prior   (),
    .pkt_target0_size_address (),
    .pkt_target1_size         (),
    .pkt_address              (),
    .pkt_context_value        (),
    .pkt_timestamp            (),
    .pkt_block_target0        (),
    .pkt_target1_exception    ()
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s at %0t", message, $realtime);
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================
  // Inputs change after the falling edge that follows the edge named
  task automatic after_edge(input int edge_number);
    while (core_edge < edge_number)
      @(negedge core_clk);
  endtask

  // Edge that samples a change made now
  function automatic int next_edge();
    return core_edge + 1;
  endfunction

  // Next edge at the given phase of atb_clk, 0 being an atb_clk edge
  function automatic int edge_at_phase(input int phase, input int not_before);
    int edge_number = not_before;
    while (edge_number % ATB_DIVIDE != phase)
      edge_number++;
    return edge_number;
  endfunction

  // Both resets from now, each released at the edge given, which samples
  // the change. The task returns after the core release, and a later ATB
  // release goes on beside the checks.
  task automatic both_resets(input int core_release, input int atb_release);
    core_rst_n = 1'b0;
    atb_rst_n  = 1'b0;
    fifo_drop  = 1'b0;
    fork
      begin
        after_edge(atb_release - 1);
        atb_rst_n = 1'b1;
      end
    join_none
    after_edge(core_release - 1);
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  // OVERFLOWED after each edge from the last in the C7 reset, against the
  // expected value, first difference only. The drop flag is seen from
  // drop_edge on.
  task automatic watch_overflowed(input int first_edge, input logic expected, input int drop_edge,
                                  input string what);
    if (expected && drop_edge < first_edge) begin
      after_edge(drop_edge - 1);
      fifo_drop = 1'b1;
    end
    after_edge(first_edge - 1);
    if (overflowed !== 1'b0)
      fail($sformatf("atb reset: OVERFLOWED %b after the last edge in the C7 reset: %s", overflowed, what));
    for (int n = 0; n < WATCH_EDGES; n++) begin
      if (expected && first_edge + n == drop_edge)
        fifo_drop = 1'b1;
      after_edge(first_edge + n);
      if (overflowed !== expected) begin
        fail($sformatf("atb reset: OVERFLOWED %b after edge %0d out of the C7 reset, %b expected: %s",
                       overflowed, n, expected, what));
        break;
      end
    end
  endtask

  function automatic void case_line(input string name, input int errors_before, input string seen);
    if (errors == errors_before)
      $display("CASE %s: PASS: %s", name, seen);
    else
      $display("CASE %s: FAIL: %0d errors: %s", name, errors - errors_before, seen);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  // Core release at each phase of atb_clk and the ATB release from 4
  // core_clk cycles before it to 10 after it. The ATB reset stands at the core release when
  // its release edge, the first atb_clk edge that samples it high, comes
  // later. The unit then owes the overflow restart and sets OVERFLOWED at
  // the first edge out of the C7 reset, whatever the drop flag does. When
  // it stands, the drop flag rises at drop_offset from that edge, as the
  // packer raises it at that release; otherwise it stays low.
  task automatic standing_case(input string name, input int drop_offset);
    int errors_before = errors;
    int runs     = 0;
    int standing = 0;
    for (int phase = 0; phase < ATB_DIVIDE; phase++) begin
      for (int delay = EARLIEST_RELEASE; delay <= LATEST_RELEASE; delay++) begin
        int   core_release;
        int   atb_release;
        int   first_edge;
        logic stands;

        after_edge(next_edge() + 2);
        core_release = edge_at_phase(phase, next_edge() + CORE_RESET_CYCLES);
        atb_release  = edge_at_phase(0, core_release + delay);
        stands       = atb_release > core_release;
        first_edge   = core_release + RESET_STAGES;
        both_resets(core_release, core_release + delay);
        watch_overflowed(first_edge, stands, first_edge + drop_offset,
                         $sformatf("core release at atb_clk phase %0d, atb_rst_n changed at release %+0d and sampled high at release %+0d",
                                   phase, delay, atb_release - core_release));
        runs++;
        standing += stands;
      end
    end
    case_line(name, errors_before,
              $sformatf("%0d releases, %0d with the ATB reset standing at the core release, drop flag %s",
                        runs, standing,
                        (drop_offset == DROP_NEVER) ? "low" :
                        (drop_offset < 0) ? $sformatf("high from %0d edges before the C7 reset ends", -drop_offset) :
                        $sformatf("high from %0d edges after the C7 reset ends", drop_offset)));
  endtask

  // ATB reset alone with the drop flag low, after a core reset that ends
  // after it. The first atb_clk edge that samples it low reaches C8 seven
  // edges later.
  task automatic alone_case(input string name);
    int errors_before = errors;
    int first_low;
    int core_release = next_edge() + CORE_RESET_CYCLES;
    both_resets(core_release, core_release - ATB_RESET_CYCLES * ATB_DIVIDE);
    after_edge(core_release + RESET_STAGES + 12);
    if (overflowed !== 1'b0)
      fail($sformatf("atb reset: OVERFLOWED %b after a core reset that ends after the ATB reset", overflowed));

    first_low = edge_at_phase(0, next_edge());
    atb_rst_n = 1'b0;
    for (int n = first_low - 1; n < first_low + RESET_STAGES + 4; n++) begin
      after_edge(n);
      if (overflowed !== (n >= first_low + RESET_STAGES)) begin
        fail($sformatf("atb reset alone: OVERFLOWED %b after edge %0d from the first atb_clk edge in the reset, 1 from edge %0d expected",
                       overflowed, n - first_low, RESET_STAGES));
        break;
      end
    end
    after_edge(first_low + ATB_RESET_CYCLES * ATB_DIVIDE - 1);
    atb_rst_n = 1'b1;
    after_edge(core_edge + 12);
    case_line(name, errors_before,
              $sformatf("ATB reset of %0d atb_clk cycles, drop flag low, OVERFLOWED 1 from edge %0d after its first atb_clk edge",
                        ATB_RESET_CYCLES, RESET_STAGES));
  endtask

  // Stops a run that hangs
  initial begin
    #(50us);
    fail("watchdog");
    $error("te_packetizer_atb_reset_tb: watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("run te_packetizer_atb_reset: core_clk 0.533 ns, atb_clk every %0d edges, core_rst_n of %0d cycles",
             ATB_DIVIDE, CORE_RESET_CYCLES);

    alone_case("ATB reset alone");
    standing_case("standing ATB reset, drop flag before C7", DROP_EARLY);
    standing_case("standing ATB reset, drop flag 3 edges late", DROP_LATE);
    standing_case("standing ATB reset, no drop flag", DROP_NEVER);

    $display("core_clk edges %0d", core_edge);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("te_packetizer_atb_reset_tb: %0d errors", errors);
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
