// ============================================================================
// te_regs_reset_tb.sv : Copy handshake of te_regs through AHB resets
// ============================================================================

module te_regs_reset_tb;

  import te_pkg::*;

  localparam logic [9:0] ADDR_CTRL         = 10'd0;
  localparam logic [9:0] ADDR_STATUS       = 10'd1;
  localparam logic [9:0] ADDR_SYNC_PERIOD  = 10'd3;
  localparam logic [9:0] ADDR_ATB_ID       = 10'd4;
  localparam logic [9:0] ADDR_IDLE_TIMEOUT = 10'd5;

  localparam int RESET_CYCLES = 8;
  localparam int COPY_BOUND   = 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The periods of the top-level bench. core_clk starts at an offset and
  // drifts across hclk, so each reset and each copy meets another phase.
  logic hclk     = 1'b0;
  logic core_clk = 1'b0;

  always begin
    #2.507 hclk = 1'b1;
    #2.508 hclk = 1'b0;
  end

  initial begin
    #0.101;
    forever begin
      #0.266 core_clk = 1'b1;
      #0.267 core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic        ahb_rst_n    = 1'b0;
  logic        write_enable = 1'b0;
  logic [9:0]  access_addr  = ADDR_STATUS;
  logic [31:0] write_data   = '0;
  logic [31:0] read_data;
  logic        copy_busy;
  logic        overflow_clear;
  logic        copy_request;
  logic        copy_acknowledge;
  te_config_t  registers;

  te_regs dut (
    .hclk             (hclk),
    .ahb_rst_n        (ahb_rst_n),
    .scan_en          (1'b0),
    .write_enable     (write_enable),
    .access_addr      (access_addr),
    .write_data       (write_data),
    .read_data        (read_data),
    .copy_busy        (copy_busy),
    .overflow_clear   (overflow_clear),
    .copy_request     (copy_request),
    .copy_acknowledge (copy_acknowledge),
    .protocol_error   (1'b0),
    .overflowed       (1'b0),
    .bus_error_set    (1'b0),
    .registers        (registers)
  );

  // ==========================================================================
  // Core end of the handshake
  // ==========================================================================
  // As in te_rstgen, ahb_rst_n is taken by an hclk register at the edge
  // where te_regs takes it and then passes two core_clk stages, which reset
  // the request synchronizer and the acknowledge register. The acknowledge
  // returns each request toggle one edge after the sync.
  logic       ahb_reset_q;
  logic [1:0] shadow_reset_q;
  logic       shadow_rst_n;
  logic [1:0] request_q;
  logic       acknowledge_q;

  always @(posedge hclk) begin
    ahb_reset_q <= ahb_rst_n;
  end

  always @(posedge core_clk) begin
    shadow_reset_q <= {shadow_reset_q[0], ahb_reset_q};
  end

  assign shadow_rst_n = shadow_reset_q[1];

  always @(posedge core_clk) begin
    if (!shadow_rst_n) begin
      request_q     <= 2'b00;
      acknowledge_q <= 1'b0;
    end else begin
      request_q     <= {request_q[0], copy_request};
      acknowledge_q <= request_q[1];
    end
  end

  assign copy_acknowledge = acknowledge_q;

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s at %0t", message, $realtime);
  endfunction

  // Core end cleared by the fourth core_clk edge after the hclk edge that
  // samples the reset
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    if (ahb_reset_q !== 1'b0) begin
      core_reset_edges = 0;
    end else begin
      core_reset_edges++;
      if (core_reset_edges > 4 && copy_acknowledge !== 1'b0)
        fail("bench: core end of the handshake not cleared four core_clk edges after the hclk edge of the reset");
    end
  end

  // ==========================================================================
  // hclk monitor
  // ==========================================================================
  // Each check at an edge judges the values that the edge before left.
  int   hclk_edge = 0;
  bit   in_reset  = 1'b0;
  bit   reset_watch = 1'b0;
  int   reset_edge;
  int   release_edge;
  int   reset_checks;
  bit   copy_watch = 1'b0;
  int   write_edge;
  int   acknowledge_edge;
  int   copy_edges;
  logic expected_request;

  always @(posedge hclk) begin
    hclk_edge++;

    // Reset window
    if (reset_watch) begin
      reset_checks++;
      if (copy_busy !== 1'b0)
        fail($sformatf("reset: copy_busy %b after hclk edge %0d of the reset", copy_busy, hclk_edge - reset_edge));
      if (copy_request !== 1'b0)
        fail($sformatf("reset: copy_request %b after hclk edge %0d of the reset", copy_request, hclk_edge - reset_edge));
    end

    // Copy window
    if (copy_watch) begin
      logic expected_busy;
      expected_busy = !(acknowledge_edge > 0 && hclk_edge >= acknowledge_edge + 2);
      if (copy_busy !== expected_busy)
        fail($sformatf("copy: copy_busy %b after edge H0+%0d, acknowledge sampled at %s", copy_busy,
                       hclk_edge - 1 - write_edge,
                       acknowledge_edge > 0 ? $sformatf("H0+%0d", acknowledge_edge - write_edge) : "no edge yet"));
      if (copy_request !== expected_request)
        fail($sformatf("copy: copy_request %b after edge H0+%0d", copy_request, hclk_edge - 1 - write_edge));
      if (expected_busy && hclk_edge - 1 >= write_edge + COPY_BOUND)
        fail($sformatf("copy: copy_busy still 1 after edge H0+%0d", hclk_edge - 1 - write_edge));
      if (!expected_busy || hclk_edge - 1 >= write_edge + COPY_BOUND) begin
        copy_edges = hclk_edge - 1 - write_edge;
        copy_watch = 1'b0;
      end
    end

    if (access_addr == ADDR_STATUS && read_data[2] !== copy_busy)
      fail($sformatf("STATUS.COPY_BUSY %b with copy_busy %b", read_data[2], copy_busy));

    // Samples of this edge
    if (!ahb_rst_n) begin
      if (!in_reset) begin
        in_reset     = 1'b1;
        reset_edge   = hclk_edge;
        reset_checks = 0;
        reset_watch  = 1'b1;
        copy_watch   = 1'b0;
      end
    end else begin
      if (in_reset) begin
        in_reset     = 1'b0;
        release_edge = hclk_edge;
      end
      if (write_enable) begin
        if (copy_busy !== 1'b0)
          fail("bench: write while a copy is in flight");
        reset_watch      = 1'b0;
        copy_watch       = 1'b1;
        write_edge       = hclk_edge;
        acknowledge_edge = 0;
        expected_request = !copy_request;
      end else if (copy_watch && acknowledge_edge == 0 && copy_acknowledge === expected_request) begin
        acknowledge_edge = hclk_edge;
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  // The slave holds a write while a copy is in flight
  int writes_since_reset = 0;

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    while (copy_busy !== 1'b0)
      @(negedge hclk);
    writes_since_reset++;
    access_addr  = address;
    write_data   = data;
    write_enable = 1'b1;
    @(negedge hclk);
    write_enable = 1'b0;
    access_addr  = ADDR_STATUS;
    write_data   = '0;
  endtask

  task automatic copy_wait();
    while (copy_watch || copy_busy !== 1'b0)
      @(negedge hclk);
  endtask

  // Writes of a case
  task automatic configure(input int copies);
    for (int n = 0; n < copies; n++) begin
      case (n % 4)
        0: register_write(ADDR_CTRL,         32'h0000_0001);
        1: register_write(ADDR_SYNC_PERIOD,  32'h0000_1234);
        2: register_write(ADDR_ATB_ID,       32'h0000_002A);
        3: register_write(ADDR_IDLE_TIMEOUT, 32'h0000_0077);
      endcase
      if (n < copies - 1)
        copy_wait();
    end
  endtask

  function automatic bit registers_reset();
    return registers.trace_en == 1'b0 && registers.el_filter == EL_FILTER_RESET
        && registers.sync_period == SYNC_PERIOD_RESET && registers.atb_id == ATB_ID_RESET
        && registers.idle_timeout == IDLE_TIMEOUT_RESET;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  // The writes since the last reset decide the request before it. The copy
  // after the release counts towards the next case.
  task automatic reset_case(input string name, input int copies, input bit in_flight);
    int    errors_before = errors;
    int    written;
    logic  busy_before;
    logic  request_before;
    logic  acknowledge_before;
    string seen;

    configure(copies);
    written = writes_since_reset;
    if (!in_flight) begin
      copy_wait();
      repeat (3) @(negedge hclk);
    end
    busy_before        = copy_busy;
    request_before     = copy_request;
    acknowledge_before = copy_acknowledge;
    if (request_before !== 1'(written % 2))
      fail($sformatf("bench: copy_request %b after %0d writes", request_before, written));
    if (!in_flight && acknowledge_before !== request_before)
      fail("bench: a copy is still in flight before the reset");

    // AHB reset of the minimum length
    ahb_rst_n = 1'b0;
    writes_since_reset = 0;
    @(negedge hclk);
    if (!registers_reset())
      fail("reset: registers not at their reset values after hclk edge 1 of the reset");
    repeat (RESET_CYCLES - 1) @(negedge hclk);
    ahb_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge hclk);
    seen = $sformatf("%0d writes since the last reset, copy_busy %b, copy_request %b and copy_acknowledge %b before the reset, copy_busy judged after hclk edges 1 to %0d of the reset, release at edge %0d",
                     written, busy_before, request_before, acknowledge_before, reset_checks,
                     release_edge - reset_edge + 1);
    if (release_edge - reset_edge != RESET_CYCLES)
      fail("bench: reset not of the minimum length");

    // Copy after the release
    register_write(ADDR_CTRL, 32'h0000_0001);
    copy_wait();
    seen = {seen, $sformatf(", then a copy of %0d edges", copy_edges)};

    if (errors == errors_before)
      $display("CASE %s: PASS: %s", name, seen);
    else
      $display("CASE %s: FAIL: %0d errors: %s", name, errors - errors_before, seen);
    repeat (3) @(negedge hclk);
  endtask

  // Stops a run that hangs
  initial begin
    #(20us);
    fail("watchdog");
    $error("te_regs_reset_tb: watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("run te_regs_reset: hclk 5.015 ns, core_clk 0.533 ns, ahb_rst_n of %0d hclk cycles", RESET_CYCLES);

    // Power-on
    repeat (10) @(negedge hclk);
    ahb_rst_n = 1'b1;
    repeat (4) @(negedge hclk);

    reset_case("odd copies",     3, 1'b0);
    reset_case("even copies",    3, 1'b0);
    reset_case("copy in flight", 2, 1'b1);

    $display("hclk edges %0d", hclk_edge);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("te_regs_reset_tb: %0d errors", errors);
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
