// ============================================================================
// joigny_te_reset_min_tb.sv : Core reset minimum against STATUS.OVERFLOWED
// ============================================================================

module joigny_te_reset_min_tb;

  import te_pkg::*;
  import te_model_pkg::*;
  import te_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic          core_clk   = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          clk_align  = 1'b0;
  logic [1:0]    clk_phase;

  retire_t       rt = '0;

  logic [63:0]   ts_value   = '0;

  logic          atb_rst_n  = 1'b0;
  logic          atb_valid;
  logic          atb_ready  = 1'b0;
  logic [127:0]  atb_data;
  logic [3:0]    atb_bytes;
  logic [6:0]    atb_id;
  logic          atb_afvalid = 1'b0;
  logic          atb_afready;
  logic          atb_syncreq = 1'b0;

  logic          hclk       = 1'b0;
  logic          ahb_rst_n  = 1'b0;
  logic          ahb_sel    = 1'b0;
  logic [11:0]   ahb_addr   = '0;
  logic [1:0]    ahb_trans  = '0;
  logic          ahb_write  = 1'b0;
  logic [2:0]    ahb_size   = 3'd2;
  logic [31:0]   ahb_wdata  = '0;
  logic          ahb_ready;
  logic [31:0]   ahb_rdata;
  logic          ahb_readyout;
  logic          ahb_resp;

  logic [7:0]    scan_out;

  assign ahb_ready = ahb_readyout;

  // Level under test, named by the design file's defines
`ifndef TE_LITE
  joigny_te dut (
`else
  joigny_te_lite dut (
`endif
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .clk_align    (clk_align),
    .clk_phase    (clk_phase),
    .rt_valid     (rt.valid),
    .rt_size      (rt.size),
    .rt_class     (rt.branch_class),
    .rt_taken     (rt.taken),
    .rt_excode    (rt.excode),
    .rt_restart   (rt.restart),
    .rt_target0   (rt.target0),
    .rt_target1   (rt.target1),
    .rt_vmid      (rt.vmid),
    .rt_asid      (rt.asid),
    .rt_el        (rt.el),
    .rt_ss        (rt.ss),
    .rt_isa       (rt.isa),
    .ts_value     (ts_value),
    .atb_rst_n    (atb_rst_n),
    .atb_valid    (atb_valid),
    .atb_ready    (atb_ready),
    .atb_data     (atb_data),
    .atb_bytes    (atb_bytes),
    .atb_id       (atb_id),
    .atb_afvalid  (atb_afvalid),
    .atb_afready  (atb_afready),
    .atb_syncreq  (atb_syncreq),
    .hclk         (hclk),
    .ahb_rst_n    (ahb_rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int HCLK_PS        = 5000;
  localparam int HCLK_START_PS  = 1733;
  localparam int ATB_RESET_MIN  = 8;
  localparam int QUIET_CYCLES   = 64;
  localparam int LATER_HCLK     = 5;
  localparam int FLUSH_LIMIT    = 400;
  localparam int SHIFT_LIMIT    = 64;

  localparam bit [11:0] ADDR_CTRL   = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;

  int           seed = 1;
  bit           verbose;
  bit           sweep;
  real          period_ns = 0.5333;
  int           period_ps;
  int           core_high_ps;
  int           core_low_ps;
  int           minimum;
  int           length;
  int           offsets;
  int           rounds = 1;
  te_random     rng;
  te_program    core_program;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose      = $test$plusargs("verbose");
    sweep        = $test$plusargs("sweep");
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps  = period_ps - core_high_ps;
    minimum      = core_reset_minimum(period_ns);
    length       = minimum;
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("rounds=%d", rounds));
    offsets      = $rtoi($ceil(HCLK_PS * 1.0 / period_ps));
    rng          = new(longint'(seed) * 1000 + 17);
    core_program = new(rng);
    core_program.isa = 1'b0;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    #1ps;
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // hclk runs at exactly 5 ns. At 0.625 ns its edges stand 169 ps after a
  // core_clk rising edge, so each offset keeps one phase and no release
  // meets an hclk edge. At 0.5333 ns the phase moves by 203 ps each hclk
  // period.
  initial begin
    #(HCLK_START_PS * 1ps);
    forever begin
      hclk = 1'b1;
      #(HCLK_PS / 2 * 1ps);
      hclk = 1'b0;
      #(HCLK_PS / 2 * 1ps);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // Last hclk rising edge before a time, in ps
  function automatic longint hclk_rise_before(longint at_ps);
    return at_ps - 1 - ((at_ps - 1 - HCLK_START_PS) % HCLK_PS);
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  event         tick;
  longint       cycle = '0;

  retire_t      scripted [$];
  int           core_reset_cycles = 1000;
  int           atb_reset_cycles  = 1000;
  bit           align_request = '0;
  bit           afvalid_request = '0;
  bit           afvalid_active = '0;

  bit           phase_known = '0;
  bit [1:0]     phase_prev = '0;
  bit           atb_edge = '0;
  longint       atb_cycle = '0;
  bit           atb_ready_driven = '0;

  logic         sampled_valid = '0;
  logic [127:0] sampled_data = '0;
  logic         sampled_afready = '0;

  bit [7:0]     stream [$];

  int           errors = 0;
  int           setup_errors = 0;

  function void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function void setup_fail(string text);
    setup_errors++;
    fail({"setup: ", text});
  endfunction

  // ==========================================================================
  // Rising edge: sample what the slave sees
  // ==========================================================================
  always @(posedge core_clk) begin
    sampled_valid   = atb_valid;
    sampled_data    = atb_data;
    sampled_afready = atb_afready;
  end

  // Rising edges that sample core_rst_n low, the first of them and the first
  // that samples it high again
  int           low_edges = 0;
  longint       first_low_ps = 0;
  longint       release_seen_ps = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      if (low_edges == 0)
        first_low_ps = now_ps();
      low_edges++;
    end else if (low_edges > 0 && release_seen_ps < first_low_ps) begin
      release_seen_ps = now_ps();
    end
  end

  // ==========================================================================
  // Falling edge: check, then drive the next cycle
  // ==========================================================================
  always @(negedge core_clk) begin
    check_phase();
    if (atb_edge)
      atb_cycle_end();
    drive_core();
    cycle++;
    -> tick;
  end

  // No clk_align pulse follows power-on, so the phase steps by one on every
  // edge and atb_clk rises on the edges that load phase 0
  function automatic void check_phase();
    atb_edge = 1'b0;
    if (!phase_known) begin
      if (clk_align) begin
        if (clk_phase !== 2'd0)
          setup_fail($sformatf("clk_phase %b after clk_align in reset", clk_phase));
        phase_known = 1'b1;
        phase_prev  = 2'd0;
        atb_edge    = 1'b1;
      end
      return;
    end
    if (clk_phase !== 2'(phase_prev + 2'd1))
      setup_fail($sformatf("clk_phase %b after %0d", clk_phase, phase_prev));
    atb_edge   = clk_phase === 2'd0;
    phase_prev = clk_phase;
  endfunction

  // --------------------------------------------------------------------------
  // ATB slave and flush, once per atb_clk cycle
  // --------------------------------------------------------------------------
  function automatic void atb_cycle_end();
    atb_cycle++;

    if (sampled_valid === 1'b1 && atb_ready_driven) begin
      if ($isunknown(sampled_data))
        setup_fail("atb_data unknown in a beat");
      for (int k = 0; k < 16; k++)
        stream.push_back(sampled_data[8*k +: 8]);
    end

    if (sampled_afready === 1'b1 && afvalid_active) begin
      atb_afvalid    = 1'b0;
      afvalid_active = 1'b0;
    end

    if (atb_reset_cycles > 0) begin
      if (atb_rst_n && verbose)
        $display("%0t ATB reset", $realtime);
      atb_rst_n = 1'b0;
      atb_reset_cycles--;
    end else begin
      atb_rst_n = 1'b1;
    end

    atb_ready        = atb_rst_n;
    atb_ready_driven = atb_ready;

    if (afvalid_request && atb_rst_n && !afvalid_active) begin
      atb_afvalid     = 1'b1;
      afvalid_active  = 1'b1;
      afvalid_request = 1'b0;
    end

    ts_value = 64'(atb_cycle);
  endfunction

  // --------------------------------------------------------------------------
  // Retire bundle, core reset and clk_align
  // --------------------------------------------------------------------------
  function automatic void drive_core();
    if (core_reset_cycles > 0) begin
      if (core_rst_n && verbose)
        $display("%0t core reset", $realtime);
      core_rst_n = 1'b0;
      core_reset_cycles--;
    end else begin
      core_rst_n = 1'b1;
    end

    clk_align = 1'b0;
    if (align_request && !phase_known) begin
      clk_align     = 1'b1;
      align_request = 1'b0;
    end

    if (!core_rst_n || scripted.size() == 0)
      rt = core_program.idle_bundle();
    else
      rt = scripted.pop_front();
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // One word transfer with an idle cycle after it. With at_once set the
  // caller is at a falling edge of hclk and the address phase starts there.
  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output logic [31:0] rdata, output longint address_ps,
                            input bit at_once = 1'b0);
    int waits = 0;
    if (!at_once)
      @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr  = address;
    ahb_write = write;
    ahb_size  = 3'd2;
    forever begin
      @(posedge hclk);
      if (ahb_readyout === 1'b1)
        break;
      if (++waits > 64) begin
        setup_fail("ahb_readyout low for 64 cycles in an address phase");
        break;
      end
    end
    address_ps = now_ps();
    @(negedge hclk);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_readyout === 1'b1)
        break;
      if (++waits > 64) begin
        setup_fail("ahb_readyout low for 64 cycles in a data phase");
        break;
      end
    end
    rdata = ahb_rdata;
    if (ahb_resp !== 1'b0)
      setup_fail($sformatf("ERROR response to a %s of %h", write ? "write" : "read", address));
    if (!write && waits != 0)
      setup_fail($sformatf("read of %h held for %0d cycles", address, waits));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    logic [31:0] rdata;
    longint      address_ps;
    ahb_access(1'b1, address, value, rdata, address_ps);
  endtask

  // OVERFLOWED of one STATUS read, 1'bx when the read data is unknown
  task automatic overflowed_read(output logic overflowed, output longint address_ps,
                                 input bit at_once = 1'b0);
    logic [31:0] value;
    ahb_access(1'b0, ADDR_STATUS, 32'h0, value, address_ps, at_once);
    overflowed = $isunknown(value[2:0]) ? 1'bx : value[1];
  endtask

  task automatic wait_copy();
    logic [31:0] value;
    longint      address_ps;
    for (int i = 0; i < 3; i++) begin
      ahb_access(1'b0, ADDR_STATUS, 32'h0, value, address_ps);
      if (value[2] === 1'b0)
        return;
    end
    setup_fail("STATUS.COPY_BUSY still set at the third read after a write");
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_atb_cycles(int count);
    longint target = atb_cycle + count;
    while (atb_cycle < target)
      @(tick);
  endtask

  task automatic wait_scripted();
    while (scripted.size() > 0)
      @(tick);
  endtask

  task automatic flush();
    longint start = atb_cycle;
    afvalid_request = 1'b1;
    while ((afvalid_request || afvalid_active) && atb_cycle - start < FLUSH_LIMIT)
      @(tick);
    if (afvalid_request || afvalid_active) begin
      setup_fail($sformatf("no atb_afready within %0d atb_clk cycles of atb_afvalid", FLUSH_LIMIT));
      afvalid_request = 1'b0;
      afvalid_active  = 1'b0;
      atb_afvalid     = 1'b0;
    end
  endtask

  // ==========================================================================
  // Bundles
  // ==========================================================================
  // One lane in sequence, a BLOCK of three bytes
  function automatic retire_t single_lane_bundle();
    retire_t r;
    r = core_program.full_sequential();
    r.valid = 8'h01;
    core_program.advance(r, 1);
    return r;
  endfunction

  function automatic retire_t restart_single();
    retire_t r;
    r = core_program.full_sequential();
    r.valid   = 8'h01;
    r.restart = 1'b1;
    r.target0 = core_program.region_address();
    core_program.pc = r.target0 + 64'd4;
    core_program.need_restart = 1'b0;
    return r;
  endfunction

  // First ALIGN followed by OVERFLOW received from a stream byte on, or -1
  function automatic longint find_overflow_restart(longint from);
    for (longint index = from; index + ALIGN_BYTES < stream.size(); index++) begin
      bit found = stream[index + ALIGN_ZEROS] == HDR_ALIGN_END
                  && stream[index + ALIGN_BYTES] == HDR_OVERFLOW;
      for (int i = 0; i < ALIGN_ZEROS && found; i++)
        if (stream[index + i] != 8'h00)
          found = 1'b0;
      if (found)
        return index;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Steps of an offset
  // ==========================================================================
  // An ATB reset that ends after the core reset sets OVERFLOWED (port
  // behaviour, section 8.4). The restart bundle after it carries ALIGN and
  // OVERFLOW, so no overflow restart is still owed at the core reset, which
  // would set the bit again at its release.
  task automatic set_overflowed(output logic overflowed);
    longint from;
    longint address_ps;
    atb_reset_cycles = ATB_RESET_MIN;
    while (atb_reset_cycles > 0 || !atb_rst_n)
      @(tick);
    from = stream.size();
    scripted.push_back(restart_single());
    for (int i = 0; i < 4; i++)
      scripted.push_back(single_lane_bundle());
    wait_scripted();
    wait_cycles(40);
    flush();
    if (find_overflow_restart(from) < 0)
      setup_fail("no ALIGN and OVERFLOW received after the ATB reset");
    overflowed_read(overflowed, address_ps);
    if (overflowed !== 1'b1)
      setup_fail($sformatf("OVERFLOWED read %b after the ATB reset and its restart", overflowed));
  endtask

  // Waits at a falling core_clk edge until a core reset requested there
  // starts at the core_clk rising edge of the offset after an hclk rising
  // edge. A start whose release would meet an hclk rising edge moves to a
  // later hclk period.
  task automatic wait_offset(int offset, int cycles, output longint start_ps, output longint release_ps,
                             output int shifted);
    shifted = 0;
    forever begin
      @(tick);
      start_ps   = now_ps() + period_ps + core_low_ps;
      release_ps = start_ps + longint'(cycles) * period_ps;
      if ((start_ps - hclk_rise_before(start_ps) - 1) / period_ps != offset)
        continue;
      if ((release_ps - HCLK_START_PS) % HCLK_PS == 0 && shifted < SHIFT_LIMIT) begin
        shifted++;
        continue;
      end
      if (shifted == SHIFT_LIMIT)
        setup_fail($sformatf("every release of offset %0d met an hclk edge", offset));
      return;
    end
  endtask

  // One core reset of a length at an offset, with OVERFLOWED set before it.
  // The STATUS read has its address sampled at the first hclk rising edge
  // after the release, so its data phase is the earliest that follows the
  // reset.
  task automatic reset_at_offset(int offset, int cycles, output bit passed);
    logic   set_read;
    logic   first_read;
    logic   later_read;
    longint start_ps;
    longint release_ps;
    longint address_ps;
    longint later_ps;
    int     shifted;
    int     errors_before = errors;
    int     setup_before  = setup_errors;

    set_overflowed(set_read);
    wait_cycles(QUIET_CYCLES);

    wait_offset(offset, cycles, start_ps, release_ps, shifted);
    low_edges         = 0;
    core_reset_cycles = cycles;
    do
      @(negedge hclk);
    while (now_ps() + HCLK_PS / 2 <= release_ps);
    overflowed_read(first_read, address_ps, 1'b1);
    if (low_edges != cycles || first_low_ps != start_ps || release_seen_ps != release_ps)
      setup_fail($sformatf("core_rst_n sampled low %0d times from %0d ps, high again at %0d ps, planned %0d from %0d ps to %0d ps",
                           low_edges, first_low_ps, release_seen_ps, cycles, start_ps, release_ps));
    if (address_ps <= release_ps || address_ps > release_ps + HCLK_PS)
      setup_fail($sformatf("read address sampled %0d ps after the release, not in the first hclk cycle",
                           address_ps - release_ps));
    if (first_read !== 1'b0)
      fail($sformatf("offset %0d: OVERFLOWED read %b at the first read after a core reset of %0d cycles",
                     offset, first_read, cycles));

    repeat (LATER_HCLK)
      @(posedge hclk);
    overflowed_read(later_read, later_ps);
    if (later_read !== 1'b0)
      setup_fail($sformatf("offset %0d: OVERFLOWED read %b %0d hclk cycles after the first read",
                           offset, later_read, LATER_HCLK));

    passed = errors == errors_before;
    $display("OFFSET %0d %s: %0d cycles (%.3f ns) from %.3f ns after an hclk edge%s, address edge %.3f ns after the release, OVERFLOWED %b before, %b at the first read, %b at a read %0d hclk cycles later",
             offset, passed ? "PASS" : (setup_errors > setup_before ? "FAIL setup" : "FAIL"),
             cycles, cycles * period_ps / 1000.0, (start_ps - hclk_rise_before(start_ps)) / 1000.0,
             shifted > 0 ? $sformatf(", moved %0d hclk periods off an hclk edge at the release", shifted) : "",
             (address_ps - release_ps) / 1000.0, set_read, first_read, later_read, LATER_HCLK);
    wait_cycles(QUIET_CYCLES);
  endtask

  task automatic run_offsets(int cycles, output int passed);
    bit ok;
    passed = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      int held = 1;
      for (int round = 0; round < rounds; round++) begin
        reset_at_offset(offset, cycles, ok);
        held &= ok;
      end
      passed += held;
    end
  endtask

  // ==========================================================================
  // Power-on
  // ==========================================================================
  // All three resets start asserted and clk_align loads the phase while the
  // core and ATB resets overlap. Both end on one edge, which owes no
  // overflow restart.
  task automatic power_on();
    fork
      begin
        repeat (10) @(negedge hclk);
        ahb_rst_n = 1'b1;
      end
    join_none
    wait_cycles(3);
    align_request = 1'b1;
    while (!phase_known)
      @(tick);
    core_reset_cycles = 42;
    atb_reset_cycles  = 9;
    wait_cycles(48);
    while (!ahb_rst_n)
      @(tick);
  endtask

  // Stops a run that hangs
  initial begin
    #(20ms);
    $display("ERROR watchdog at %0t", $realtime);
    $display("RESET MIN FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int passed;
    int shortest;
    int failing;
    int setup_before;
    #2ps;
    $display("run reset_min seed %0d period %0d ps, %0d comparators, %0d FIFO words, minimum %0d core_clk cycles (%.3f ns), %0d offsets%s",
             seed, period_ps, ADDR_COMPARATORS, FIFO_WORDS, minimum, minimum * period_ps / 1000.0, offsets,
             sweep ? ", sweep" : $sformatf(", length %0d", length));
    power_on();
    reg_write(ADDR_CTRL, 32'h1);
    wait_copy();
    wait_cycles(16);

    if (!sweep) begin
      run_offsets(length, passed);
      $display("core_clk cycles %0d, atb_clk cycles %0d", cycle, atb_cycle);
      if (errors == 0) begin
        $display("RESET MIN PASS: %0d of %0d offsets, OVERFLOWED 0 at the first read after %0d core_clk cycles (%.3f ns)",
                 passed, offsets, length, length * period_ps / 1000.0);
      end else begin
        $display("RESET MIN FAIL: %0d of %0d offsets at %0d core_clk cycles, %0d errors, %0d of set-up",
                 passed, offsets, length, errors, setup_errors);
        $error("reset_min failed");
      end
      $finish;
    end

    // Downward from the minimum until a length fails at some offset
    begin
      shortest = 0;
      failing  = 0;
      for (int cycles = minimum; cycles >= 1 && failing == 0; cycles--) begin
        setup_before = setup_errors;
        run_offsets(cycles, passed);
        $display("SWEEP %0d cycles (%.3f ns): %0d of %0d offsets pass", cycles, cycles * period_ps / 1000.0,
                 passed, offsets);
        if (setup_errors > setup_before)
          break;
        if (passed == offsets)
          shortest = cycles;
        else
          failing = cycles;
      end
      $display("core_clk cycles %0d, atb_clk cycles %0d", cycle, atb_cycle);
      if (setup_errors > 0 || shortest == 0) begin
        $display("RESET MIN SWEEP FAIL: %0d set-up errors, %s", setup_errors,
                 shortest == 0 ? "the minimum fails" : "sweep stopped");
        $error("reset_min sweep failed");
      end else begin
        $display("RESET MIN SWEEP: %0d core_clk cycles (%.3f ns) is the shortest length that passes at every offset, %0s, against a minimum of %0d cycles (%.3f ns)",
                 shortest, shortest * period_ps / 1000.0,
                 failing > 0 ? $sformatf("%0d fails", failing) : "down to 1 cycle",
                 minimum, minimum * period_ps / 1000.0);
      end
      $finish;
    end
  end

endmodule
