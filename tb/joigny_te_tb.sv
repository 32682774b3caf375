// ============================================================================
// joigny_te_tb.sv : Self-checking testbench of the trace encoder
// ============================================================================

module joigny_te_tb;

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

  // Single slave on the bus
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
  // Run settings
  // ==========================================================================
  string        test_name = "workload";
  int           seed = 1;
  bit           verbose;
  real          period_ns = 0.625;
  int           core_high_ps;
  int           core_low_ps;
  realtime      period;
  realtime      hclk_period;
  int           core_reset_min;
  te_random     rng;
  te_program    core_program;
  te_scoreboard sb;

  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps  = period_ps - core_high_ps;
    period       = period_ps * 1ps;
    hclk_period  = 5015 * 1ps;
    core_reset_min = core_reset_minimum(period_ns);
    rng     = new(longint'(seed) * 1000 + test_name.len());
    core_program = new(rng);
    sb      = new(period);
    sb.verbose = verbose;
    sb.hclk_period = hclk_period;
    te_sram_monitor_pkg::record_reads = 1'b1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // core_clk
  initial begin
    #1ps;
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // hclk runs 0.3% slow against its nominal 5 ns, so that its edges drift
  // across the core_clk cycle.
  initial begin
    #(1733ps);
    forever begin
      hclk = 1'b1;
      #(2507ps);
      hclk = 1'b0;
      #(2508ps);
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  event         tick;
  longint       cycle = '0;
  realtime      last_rise = 0.0;

  // Controls set by the test sequence, applied at the next falling edge
  bit           traffic_on = '0;
  longint       bundles_in_reset = '0;
  longint       bundles_idle = '0;
  longint       bundles_scripted = '0;
  longint       bundles_generated = '0;
  retire_t      scripted [$];
  int           core_reset_cycles = 1000;
  int           atb_reset_cycles  = 1000;
  bit           align_request = '0;
  int           align_load = -1;
  typedef enum int { READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_PATTERN } ready_mode_t;
  ready_mode_t  ready_mode = READY_ALWAYS;
  int           ready_permille = 500;
  bit [15:0]    ready_pattern = 16'hFFFF;
  bit           syncreq_request = '0;
  bit           afvalid_request = '0;

  // Values driven in the previous cycles
  bit           atb_ready_driven = '0;
  // atb_rst_n is low from the start, so the history starts in reset. The
  // ATB outputs are judged in reset only after an atb_clk edge that is known
  // from clk_phase to have sampled atb_rst_n low: before the pulse the phase
  // is undefined, and the pulse edge raises atb_clk only if its enable was
  // set (port behaviour, sections 2.3 and 8.1).
  bit           atb_rst_history [2] = '{default: 1'b1};
  bit           atb_reset_edge_known = '0;
  bit           atb_released = '0;
  bit [63:0]    ts_driven = '0;
  bit           ts_pending = '0;

  // Phase of the dividers
  bit           phase_known = '0;
  bit [1:0]     phase_prev = '0;
  logic [1:0]   phase_before_pulse = 'x;
  int           edges_before_pulse = '0;
  int           hold_left = '0;
  int           atb_low_edges = '0;
  int           atb_high_edges = '0;
  bit           atb_edge = '0;
  bit           atb_edge_loaded = '0;
  longint       atb_cycle = '0;
  longint       held_edges = '0;
  longint       align_pulses = '0;

  // Sampled at the rising edge
  logic         sampled_valid = '0;
  logic [127:0] sampled_data = '0;
  logic [3:0]   sampled_bytes = '0;
  logic [6:0]   sampled_id = '0;
  logic         sampled_afready = '0;

  // ATB bookkeeping
  te_trace_bundle atb_marker = null;
  realtime      core_reset_start = 0.0;
  realtime      core_release_time = 0.0;
  realtime      atb_release_time = 0.0;
  bit           waiting_valid = '0;
  logic [127:0] waiting_data = '0;
  logic [6:0]   waiting_id = '0;
  longint       last_beat_cycle = '0;
  longint       previous_beat_cycle = '0;
  bit           afvalid_active = '0;
  bit           flush_counts_valid = '0;
  bit           flush_started = '0;
  longint       flush_writes = '0;
  longint       flush_reached = '0;
  longint       writes_before_rise = '0;
  longint       written_base = '0;
  longint       received_base = '0;
  int           afready_count = '0;
  int           expected_atb_id = ATB_ID_RESET;
  int           alternate_atb_id = -1;
  // Workload figures scaled from the 1024-word FIFO: the no-drop phase
  // leaves it about two thirds full, and the drain rate is taken over 1000
  // of its 1024 words
  localparam int SIXTEEN_CYCLES = 900 * FIFO_WORDS / 1024;
  localparam int DRAIN_BEATS    = 1000 * FIFO_WORDS / 1024;

  bit           measure_drain = '0;
  longint       drain_beats = '0;
  longint       drain_cycles = '0;
  bit           drain_started = '0;
  int           drain_idle = '0;

  function void fail(string text);
    sb.error(text);
  endfunction

  // ==========================================================================
  // Rising edge: sample what the slaves see
  // ==========================================================================
  always @(posedge core_clk) begin
    sampled_valid   = atb_valid;
    sampled_data    = atb_data;
    sampled_bytes   = atb_bytes;
    sampled_id      = atb_id;
    sampled_afready = atb_afready;
    last_rise       = $realtime;
  end

  // ==========================================================================
  // Falling edge: check, then drive the next cycle
  // ==========================================================================
  always @(negedge core_clk) begin
    check_phase();
    if (atb_edge)
      atb_cycle_end();
    drive_core();
    writes_before_rise = te_sram_monitor_pkg::byte_writes;
    cycle++;
    -> tick;
  end

  // --------------------------------------------------------------------------
  // Divider phase
  // --------------------------------------------------------------------------
  // Out of reset a pulse advances the counter to c and holds it for the next
  // c edges. In reset, with atb_rst_n low at the three edges before, the pulse
  // loads 0 at once. A pulse within three edges of an atb_rst_n change may
  // act either way.
  function automatic void check_phase();
    logic [1:0] now_phase  = clk_phase;
    bit         pulse      = clk_align;
    bit [1:0]   next_phase = phase_prev + 2'd1;
    bit         in_reset   = !core_rst_n && atb_low_edges >= 3;
    bit         out_reset  = core_rst_n || atb_high_edges >= 3;

    atb_edge        = 1'b0;
    atb_edge_loaded = pulse;
    if (!phase_known) begin
      // Before the pulse an advance from 3 to 0 is an atb_clk edge
      if (last_rise > 0.0) begin
        if (!pulse && edges_before_pulse > 0 && phase_before_pulse === 2'd3
            && now_phase === 2'd0 && !atb_rst_n)
          atb_reset_edge_known = 1'b1;
        phase_before_pulse = now_phase;
        edges_before_pulse++;
      end
      if (pulse && !out_reset) begin
        if (now_phase !== 2'd0)
          fail($sformatf("clk_phase %b after clk_align in reset", now_phase));
        phase_known = 1'b1;
        phase_prev  = 2'd0;
        atb_edge    = 1'b1;
      end
      count_atb_reset();
      return;
    end

    if ($isunknown(now_phase)) begin
      fail("clk_phase unknown");
    end else if (pulse && (in_reset || (!out_reset && now_phase == 2'd0 && next_phase != 2'd0))) begin
      if (now_phase != 2'd0)
        fail($sformatf("clk_phase %0d after clk_align in reset", now_phase));
      hold_left = 0;
    end else if (hold_left > 0) begin
      if (now_phase != phase_prev)
        fail($sformatf("clk_phase %0d at a held edge, expected %0d", now_phase, phase_prev));
      hold_left--;
      held_edges++;
      sb.add_hold($realtime);
    end else begin
      if (now_phase != next_phase)
        fail($sformatf("clk_phase %0d after %0d", now_phase, phase_prev));
      if (pulse)
        hold_left = next_phase;
    end

    atb_edge   = phase_prev[1] && !now_phase[1];
    phase_prev = now_phase;
    count_atb_reset();
  endfunction

  function void count_atb_reset();
    if (atb_rst_n) begin
      atb_high_edges++;
      atb_low_edges = 0;
    end else begin
      atb_low_edges++;
      atb_high_edges = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // ATB slave, timestamp and flush, once per atb_clk cycle
  // --------------------------------------------------------------------------
  function automatic void atb_cycle_end();
    bit beat;

    atb_cycle++;
    if (!atb_rst_n)
      sb.status_atb_low(last_rise, core_rst_n);

    // Timestamp and sync request sampled at this edge
    if (ts_pending)
      sb.ts_sampled(ts_driven, last_rise);
    if (atb_syncreq && atb_rst_n) begin
      if (verbose)
        $display("%0t syncreq sampled", last_rise);
      sb.syncreq(last_rise);
    end

    // A beat waits unchanged until it is taken
    if (waiting_valid && atb_rst_n && !atb_rst_history[1]) begin
      if (sampled_valid !== 1'b1 || sampled_data !== waiting_data || sampled_id !== waiting_id)
        fail("atb_valid, atb_data or atb_id changed before atb_ready");
    end

    // What the edge just passed transferred
    if (atb_rst_history[0] && atb_rst_history[1]) begin
      if (atb_reset_edge_known && (sampled_valid !== 1'b0 || sampled_afready !== 1'b0))
        fail($sformatf("atb_valid %b atb_afready %b during ATB reset", sampled_valid, sampled_afready));
    end else if (atb_released && $isunknown({sampled_valid, sampled_afready})) begin
      fail("atb_valid or atb_afready unknown");
    end
    // Once the phase is known, every counted edge but a pulse edge is an
    // atb_clk edge
    if (!atb_rst_n && !atb_edge_loaded)
      atb_reset_edge_known = 1'b1;
    beat = sampled_valid === 1'b1 && atb_ready_driven;
    waiting_valid = sampled_valid === 1'b1 && !atb_ready_driven && atb_rst_n;
    waiting_data  = sampled_data;
    waiting_id    = sampled_id;
    if (beat) begin
      if ($isunknown(sampled_data))
        fail("atb_data unknown in a beat");
      if (sampled_bytes !== 4'd15)
        fail($sformatf("atb_bytes %0d", sampled_bytes));
      if (sampled_id !== 7'(expected_atb_id) && sampled_id !== 7'(alternate_atb_id))
        fail($sformatf("atb_id %h, expected %h", sampled_id, expected_atb_id));
      if (verbose)
        $display("%0t beat %h", $realtime, sampled_data);
      sb.beat(sampled_data);
      previous_beat_cycle = last_beat_cycle;
      last_beat_cycle     = atb_cycle;
    end

    // Drain rate from the first beat, over DRAIN_BEATS or until 8 idle cycles
    if (measure_drain) begin
      if (beat) begin
        drain_started = 1'b1;
        drain_beats++;
        drain_idle = 0;
      end else if (drain_started) begin
        drain_idle++;
      end
      if (drain_started)
        drain_cycles++;
      if (drain_beats >= DRAIN_BEATS || drain_idle >= 8) begin
        drain_cycles -= drain_idle;
        measure_drain = 1'b0;
      end
    end

    // Flush
    // A flush starts at the first edge that samples atb_afvalid high with
    // atb_rst_n high at it and at the edge before. It covers the bytes written
    // before that edge, which the count taken at the last falling edge holds.
    if (afvalid_active && !flush_started && !atb_rst_history[0] && !atb_rst_history[1]) begin
      flush_started = 1'b1;
      flush_writes  = writes_before_rise;
    end
    if (flush_started && flush_reached < 0
        && sb.bytes_received - received_base >= flush_writes - written_base)
      flush_reached = atb_cycle;
    if (sampled_afready === 1'b1 && !atb_rst_history[1]) begin
      if (!atb_afvalid) begin
        fail("atb_afready without atb_afvalid");
      end else begin
        afready_count++;
        if (flush_counts_valid && (flush_reached < 0 || flush_reached == atb_cycle))
          fail("atb_afready before the flushed bytes were sent");
        else if (flush_counts_valid && atb_cycle - flush_reached > 2)
          fail($sformatf("atb_afready %0d atb_clk cycles after the last flushed beat",
                         atb_cycle - flush_reached));
      end
      atb_afvalid    = 1'b0;
      afvalid_active = 1'b0;
    end

    // Drive the next atb_clk cycle
    if (atb_reset_cycles > 0) begin
      if (atb_rst_n) begin
        if (verbose)
          $display("%0t ATB reset", $realtime);
        atb_marker = sb.model.atb_reset(last_rise + 4 * period);
        sb.decoder.lose_sync("ATB reset");
        sb.restart_from = -1;
        atb_afvalid        = 1'b0;
        afvalid_active     = 1'b0;
        flush_counts_valid = 1'b0;
      end
      atb_rst_n = 1'b0;
      atb_reset_cycles--;
    end else begin
      // An ATB reset that ends after the core reset makes an overflow restart.
      // The FIFO discards every byte written before the release.
      if (!atb_rst_n) begin
        atb_released       = 1'b1;
        written_base       = te_sram_monitor_pkg::byte_writes;
        received_base      = sb.bytes_received;
        flush_counts_valid = 1'b1;
        atb_release_time = last_rise + 4 * period;
        if (verbose)
          $display("%0t ATB reset released at the next atb_clk edge", $realtime);
        if (atb_marker != null) begin
          atb_marker.requires_overflow = core_rst_n && core_release_time < last_rise;
          sb.atb_released(atb_marker, atb_release_time);
        end
      end
      atb_rst_n = 1'b1;
    end
    atb_rst_history[1] = atb_rst_history[0];
    atb_rst_history[0] = !atb_rst_n;

    case (ready_mode)
      READY_ALWAYS:  atb_ready = 1'b1;
      READY_NEVER:   atb_ready = 1'b0;
      READY_RANDOM:  atb_ready = rng.chance(ready_permille);
      READY_PATTERN: atb_ready = ready_pattern[atb_cycle % 16];
    endcase
    if (!atb_rst_n)
      atb_ready = 1'b0;
    atb_ready_driven = atb_ready;

    atb_syncreq = 1'b0;
    if (syncreq_request && atb_rst_n) begin
      atb_syncreq     = 1'b1;
      syncreq_request = 1'b0;
    end
    if (afvalid_request && atb_rst_n && !afvalid_active) begin
      atb_afvalid     = 1'b1;
      afvalid_active  = 1'b1;
      afvalid_request = 1'b0;
      flush_started   = 1'b0;
      flush_reached   = -1;
    end

    ts_driven  = {rng.next64() & 64'hFFFF_FF00_0000_0000} | 64'(atb_cycle);
    ts_value   = ts_driven;
    ts_pending = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Retire bundle, core reset and clk_align
  // --------------------------------------------------------------------------
  function automatic void drive_core();
    realtime capture = last_rise + period;
    bit      in_reset;
    bit      release_cycle;
    retire_t r;

    bit      was_in_reset = !core_rst_n;

    // Core reset
    if (core_reset_cycles > 0) begin
      if (core_rst_n) begin
        if (verbose)
          $display("%0t core reset", $realtime);
        core_reset_start = capture;
        sb.model.core_reset(capture);
        core_program.need_restart = 1'b1;
      end
      core_rst_n = 1'b0;
      core_reset_cycles--;
    end else begin
      core_rst_n = 1'b1;
    end
    in_reset      = !core_rst_n;
    release_cycle = core_rst_n && was_in_reset;
    if (release_cycle) begin
      core_release_time = capture;
      sb.status_core_reset(core_reset_start, capture);
      if (atb_rst_n && flush_counts_valid)
        sb.restart_from = received_base + te_sram_monitor_pkg::byte_writes - written_base;
      if (verbose)
        $display("%0t core reset released at the edge of %0t", $realtime, capture);
    end

    // clk_align
    clk_align = 1'b0;
    if (align_request && phase_known
        && (align_load < 0 || 2'(phase_prev + 2'd1) == 2'(align_load))) begin
      clk_align     = 1'b1;
      align_request = 1'b0;
      align_pulses++;
    end else if (align_request && !phase_known) begin
      clk_align     = 1'b1;
      align_request = 1'b0;
    end

    // Bundle. Every branch counts its bundles, which also keeps the simulator
    // from merging the branches into one expression that calls every function.
    if (in_reset) begin
      r = core_program.idle_bundle();
      if (traffic_on)
        r.valid = 8'(rng.next64());
      bundles_in_reset++;
    end else if (release_cycle || (!traffic_on && scripted.size() == 0)) begin
      r = core_program.idle_bundle();
      bundles_idle++;
    end else if (scripted.size() > 0) begin
      r = scripted.pop_front();
      bundles_scripted++;
    end else begin
      r = core_program.next();
      bundles_generated++;
    end
    rt = r;
    if (!in_reset && !release_cycle)
      void'(sb.model.step(r, capture));
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  int unsigned mirror_ctrl;
  int unsigned mirror_el_filter;
  int unsigned mirror_sync_period;
  int unsigned mirror_atb_id;
  int unsigned mirror_idle_timeout;
  bit [63:0]   mirror_low  [ADDR_COMPARATORS];
  bit [63:0]   mirror_high [ADDR_COMPARATORS];
  bit [1:0]    mirror_cmp  [ADDR_COMPARATORS];
  int          ahb_waits_max = '0;

  // Expected STATUS.BUS_ERROR, and the checks of it by case
  bit          bus_error_expected = '0;
  int          writes_since_ahb_reset = '0;
  bit [31:0]   last_status = '0;
  string       bus_error_case = "model";
  string       bus_error_names [$];
  int          bus_error_judged [string];
  int          bus_error_failed [string];
  int          bus_error_ones [string];
  int          bus_error_zeros [string];
  string       bus_error_first [string];
  int          bus_error_kinds [string];

  function void bus_error_label();
    if (!bus_error_judged.exists(bus_error_case)) begin
      bus_error_names.push_back(bus_error_case);
      bus_error_judged[bus_error_case] = 0;
      bus_error_failed[bus_error_case] = 0;
      bus_error_ones[bus_error_case]   = 0;
      bus_error_zeros[bus_error_case]  = 0;
      bus_error_first[bus_error_case]  = "";
    end
  endfunction

  // Failures are also counted by kind: a read of 1 that returns bit 3 at 0
  // and nothing else wrong, an ID read, or other
  function void bus_error_check(bit ok, string text, string kind = "other");
    bus_error_label();
    bus_error_judged[bus_error_case]++;
    if (!ok) begin
      if (bus_error_failed[bus_error_case]++ == 0)
        bus_error_first[bus_error_case] = text;
      bus_error_kinds[kind] = bus_error_kinds.exists(kind) ? bus_error_kinds[kind] + 1 : 1;
      fail($sformatf("bus_error.%s: %s", bus_error_case, text));
    end
  endfunction

  // Every completed transfer, in order. A word read of STATUS returns the
  // bit as the transfers before it left it, and 0 in bits 31:4.
  function void bus_error_transfer(bit write, bit [11:0] address, bit [31:0] wdata,
                                   bit [31:0] rdata, bit error);
    if (!write && !error && address[11:2] == 10'h001) begin
      bus_error_check(rdata[31:3] == 29'(bus_error_expected),
                      $sformatf("STATUS at %h reads %h, expected bit 3 at %0d and bits 31:4 at 0",
                                address, rdata, bus_error_expected),
                      (bus_error_expected && rdata[31:3] == '0) ? "missing" : "other");
      if (bus_error_expected)
        bus_error_ones[bus_error_case]++;
      else
        bus_error_zeros[bus_error_case]++;
      last_status = rdata;
    end
    if (error) begin
      bus_error_expected = 1'b1;
    end else if (write) begin
      writes_since_ahb_reset++;
      if (address[11:2] == 10'h001 && wdata[3])
        bus_error_expected = 1'b0;
    end
  endfunction

  function void mirror_reset();
    mirror_ctrl         = 0;
    mirror_el_filter    = EL_FILTER_RESET;
    mirror_sync_period  = SYNC_PERIOD_RESET;
    mirror_atb_id       = ATB_ID_RESET;
    mirror_idle_timeout = IDLE_TIMEOUT_RESET;
    for (int n = 0; n < ADDR_COMPARATORS; n++) begin
      mirror_low[n]  = '0;
      mirror_high[n] = '0;
      mirror_cmp[n]  = '0;
    end
  endfunction

  // Field mask and expected value of a register
  function bit [31:0] register_mask(bit [11:0] address);
    int n;
    case (address)
      12'h000: return 32'h0000_0001;
      12'h004: return 32'h0000_0000;
      12'h008: return 32'h0000_000F;
      12'h00C: return 32'h0000_FFFF;
      12'h010: return 32'h0000_007F;
      12'h014: return 32'h0000_FFFF;
      12'h018: return 32'h0000_0F1F;
      default: ;
    endcase
    if (address < 12'h100)
      return 32'h0;
    n = (address - 12'h100) / 32;
    if (n >= ADDR_COMPARATORS)
      return 32'h0;
    case ((address - 12'h100) % 32)
      0, 4, 8, 12: return 32'hFFFF_FFFF;
      16:          return 32'h0000_0003;
      default:     return 32'h0;
    endcase
  endfunction

  function bit [31:0] register_value(bit [11:0] address);
    int n;
    case (address)
      12'h000: return mirror_ctrl;
      12'h008: return mirror_el_filter;
      12'h00C: return mirror_sync_period;
      12'h010: return mirror_atb_id;
      12'h014: return mirror_idle_timeout;
      12'h018: return ADDR_COMPARATORS | (ID_REVISION << 8);
      default: ;
    endcase
    if (address < 12'h100)
      return 32'h0;
    n = (address - 12'h100) / 32;
    if (n >= ADDR_COMPARATORS)
      return 32'h0;
    case ((address - 12'h100) % 32)
      0:       return mirror_low[n][31:0];
      4:       return mirror_low[n][63:32];
      8:       return mirror_high[n][31:0];
      12:      return mirror_high[n][63:32];
      16:      return 32'(mirror_cmp[n]);
      default: return 32'h0;
    endcase
  endfunction

  function void mirror_write(bit [11:0] address, bit [31:0] value);
    int n;
    case (address)
      12'h000: mirror_ctrl         = value & 32'h1;
      12'h008: mirror_el_filter    = value & 32'hF;
      12'h00C: mirror_sync_period  = value & 32'hFFFF;
      12'h010: mirror_atb_id       = value & 32'h7F;
      12'h014: mirror_idle_timeout = value & 32'hFFFF;
      default: ;
    endcase
    if (address == 12'h00C) begin
      if (verbose)
        $display("%0t SYNC_PERIOD %0d", $realtime, value);
      sb.sync_period_written(value & 32'hFFFF, $realtime);
    end
    if (address < 12'h100)
      return;
    n = (address - 12'h100) / 32;
    if (n >= ADDR_COMPARATORS)
      return;
    case ((address - 12'h100) % 32)
      0:  mirror_low[n][31:0]   = value;
      4:  mirror_low[n][63:32]  = value;
      8:  mirror_high[n][31:0]  = value;
      12: mirror_high[n][63:32] = value;
      16: mirror_cmp[n]         = value[1:0];
      default: ;
    endcase
  endfunction

  function te_config_t mirror_config();
    te_config_t value;
    value = '0;
    value.trace_en     = mirror_ctrl[0];
    value.el_filter    = 4'(mirror_el_filter);
    value.sync_period  = 16'(mirror_sync_period);
    value.atb_id       = 7'(mirror_atb_id);
    value.idle_timeout = 16'(mirror_idle_timeout);
    for (int n = 0; n < ADDR_COMPARATORS; n++) begin
      value.cmp_enable[n]  = mirror_cmp[n][0];
      value.cmp_exclude[n] = mirror_cmp[n][1];
      value.cmp_low[n]     = mirror_low[n];
      value.cmp_high[n]    = mirror_high[n];
    end
    return value;
  endfunction

  // One transfer with an idle cycle after it. With at_once set the caller
  // is at a falling edge of hclk and the address phase starts there.
  realtime address_time;
  realtime written_time;

  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [2:0] size,
                            input bit [31:0] wdata, output bit [31:0] rdata, output bit error,
                            input bit at_once = 1'b0);
    int waits = 0;
    if (!at_once)
      @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr  = address;
    ahb_write = write;
    ahb_size  = size;
    ahb_wdata = rng.next64();
    forever begin
      @(posedge hclk);
      if (ahb_readyout === 1'b1)
        break;
      if (++waits > 64) begin
        fail("ahb_readyout low for 64 cycles in an address phase");
        break;
      end
    end
    address_time = $realtime;
    @(negedge hclk);
    ahb_sel   = rng.chance(200);
    ahb_trans = 2'b00;
    ahb_addr  = 12'(rng.next64());
    ahb_write = rng.below(2);
    ahb_size  = 3'(rng.next64());
    ahb_wdata = write ? wdata : 32'(rng.next64());
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_readyout === 1'b1) begin
        rdata = ahb_rdata;
        error = ahb_resp;
        break;
      end
      if ($isunknown(ahb_readyout))
        fail("ahb_readyout unknown");
      if (++waits > 64) begin
        fail("ahb_readyout low for 64 cycles in a data phase");
        error = 1'b1;
        break;
      end
    end
    written_time = $realtime;
    if (waits > ahb_waits_max)
      ahb_waits_max = waits;

    // STATUS reads and clears for the overflow status check
    if (size == 3'd2 && !error && address[11:2] == 10'h001) begin
      if (!write)
        sb.status_read(address_time, rdata[2:0]);
      else if (wdata[1])
        sb.status_clear(written_time);
    end
    if (!error && !write && $isunknown(rdata))
      fail($sformatf("ahb_rdata unknown at %h", address));
    bus_error_transfer(write, address, wdata, rdata, error);

    // Reads are never held, writes wait for one copy at most, ERROR takes two cycles
    if (size != 3'd2 && !(error && waits == 1))
      fail($sformatf("size %0d at %h: ERROR %b after %0d wait states", size, address, error, waits));
    if (size == 3'd2 && !write && waits != 0)
      fail($sformatf("read of %h held for %0d cycles", address, waits));
    if (size == 3'd2 && write && waits > 4)
      fail($sformatf("write of %h held for %0d cycles", address, waits));
  endtask

  // IDLE and BUSY get a zero-wait OKAY
  task automatic ahb_idle(bit [1:0] trans);
    @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = trans;
    ahb_write = 1'b1;
    ahb_addr  = 12'h000;
    @(negedge hclk);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    @(posedge hclk);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
      fail($sformatf("HTRANS %b answered %b %b", trans, ahb_readyout, ahb_resp));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit        error;
    // atb_id may show either value until the copy is seen
    if (address == 12'h010) begin
      alternate_atb_id = expected_atb_id;
      expected_atb_id  = value & 32'h7F;
    end
    ahb_access(1'b1, address, 3'd2, value, rdata, error);
    if (error)
      fail($sformatf("ERROR response to a write of %h", address));
    mirror_write(address, value);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    bit error;
    ahb_access(1'b0, address, 3'd2, 32'h0, value, error);
    if (error)
      fail($sformatf("ERROR response to a read of %h", address));
  endtask

  // Bits without a field read 0, and ahb_addr[1:0] is ignored
  task automatic reg_check(bit [11:0] address);
    bit [31:0] value;
    bit [11:0] word     = {address[11:2], 2'b00};
    bit [31:0] expected = register_value(word) & register_mask(word);
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic status_read(output bit [2:0] status);
    bit [31:0] value;
    reg_read(12'h004, value);
    status = value[2:0];
  endtask

  // Waits for the shadows to take the last write
  task automatic wait_copy();
    bit [2:0] status;
    for (int i = 0; i < 3; i++) begin
      status_read(status);
      if (!status[2])
        break;
      if (i == 2)
        fail("STATUS.COPY_BUSY still set at the third read after a write");
    end
    wait_cycles(4);
  endtask

  // Configuration changes with no bundle in flight
  task automatic pause_traffic();
    traffic_on = 1'b0;
    wait_cycles(24);
  endtask

  task automatic commit_config();
    wait_copy();
    sb.model.set_config(mirror_config());
    wait_cycles(16);
    alternate_atb_id = -1;
  endtask

  task automatic set_trace(bit enable);
    reg_write(12'h000, {31'h0, enable});
  endtask

  task automatic set_comparator(int n, bit [63:0] low, bit [63:0] high, bit enable, bit exclude);
    reg_write(12'h100 + 12'(32 * n), low[31:0]);
    reg_write(12'h104 + 12'(32 * n), low[63:32]);
    reg_write(12'h108 + 12'(32 * n), high[31:0]);
    reg_write(12'h10C + 12'(32 * n), high[63:32]);
    reg_write(12'h110 + 12'(32 * n), {30'h0, exclude, enable});
  endtask

  task automatic clear_comparators();
    for (int n = 0; n < ADDR_COMPARATORS; n++)
      if (mirror_cmp[n] != 0)
        reg_write(12'h110 + 12'(32 * n), 32'h0);
  endtask

  task automatic check_all_registers();
    reg_check(12'h000);
    reg_check(12'h008);
    reg_check(12'h00C);
    reg_check(12'h010);
    reg_check(12'h014);
    reg_check(12'h018);
    reg_check(12'h01C);
    reg_check(12'h0FC);
    for (int n = 0; n < ADDR_COMPARATORS; n += 5) begin
      for (int k = 0; k < 5; k++)
        reg_check(12'h100 + 12'(32 * n + 4 * k));
      reg_check(12'h114 + 12'(32 * n));
    end
    reg_check(12'h100 + 12'(32 * ADDR_COMPARATORS));
    reg_check(12'hFFC);
  endtask

  // AHB reset of a number of hclk cycles, with transfers offered during it.
  // Bundles sampled up to 16 cycles before the first edge in reset may or
  // may not be traced, and later ones are not.
  task automatic ahb_reset(int cycles);
    @(negedge hclk);
    alternate_atb_id = expected_atb_id;
    expected_atb_id  = ATB_ID_RESET;
    ahb_rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      ahb_sel   = 1'b1;
      ahb_trans = 2'b10;
      ahb_write = 1'b1;
      ahb_size  = 3'd2;
      ahb_addr  = 12'h000;
      ahb_wdata = 32'h1;
      @(posedge hclk);
      if (i == 0) begin
        if (verbose)
          $display("%0t AHB reset", $realtime);
        sb.status_ahb_reset($realtime);
        bus_error_expected     = 1'b0;
        writes_since_ahb_reset = 0;
        sb.model.mark_optional_since($realtime - 16.01 * period);
        mirror_reset();
        sb.model.set_config(mirror_config());
        sb.sync_period_written(SYNC_PERIOD_RESET, $realtime - 16.01 * period);
      end
      @(negedge hclk);
    end
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_rst_n = 1'b1;
    fork
      begin
        #(3 * hclk_period + 16 * period);
        alternate_atb_id = -1;
      end
    join_none
  endtask

  // Outputs of the slave in reset and after it
  bit ahb_reset_seen = '0;
  bit ahb_released = '0;
  always @(posedge hclk) begin
    if (ahb_reset_seen) begin
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== 32'h0)
        fail($sformatf("AHB outputs %b %b %h in reset", ahb_readyout, ahb_resp, ahb_rdata));
    end else if (ahb_released && $isunknown({ahb_readyout, ahb_resp})) begin
      fail("ahb_readyout or ahb_resp unknown");
    end
    if (!ahb_rst_n)
      ahb_released = 1'b1;
    ahb_reset_seen = !ahb_rst_n;
  end

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_atb_cycles(int count);
    longint target = atb_cycle + count;
    while (atb_cycle < target)
      @(tick);
  endtask

  task automatic core_reset(int cycles);
    core_reset_cycles = cycles;
    wait_cycles(cycles + 1);
  endtask

  task automatic atb_reset(int cycles);
    atb_reset_cycles = cycles;
    wait_atb_cycles(cycles + 1);
  endtask

  // Waits for an atb_clk edge, then for the given core_clk offset after it
  task automatic atb_offset(int offset);
    longint start = atb_cycle;
    while (atb_cycle == start)
      @(tick);
    wait_cycles(offset);
  endtask

  task automatic align(int load);
    align_load    = load;
    align_request = 1'b1;
    while (align_request)
      @(tick);
    wait_cycles(6);
  endtask

  task automatic flush();
    afvalid_request = 1'b1;
    for (int i = 0; i < 20000 && (afvalid_request || afvalid_active); i++)
      @(tick);
    if (afvalid_request || afvalid_active)
      fail("no atb_afready after atb_afvalid");
  endtask

  // Waits until the FIFO has been empty for a while
  task automatic drain(int quiet_atb_cycles);
    longint last_beats = sb.beats;
    int     quiet = 0;
    for (int i = 0; i < 40000 && quiet < quiet_atb_cycles; i++) begin
      wait_atb_cycles(1);
      if (sb.beats == last_beats)
        quiet++;
      else
        quiet = 0;
      last_beats = sb.beats;
    end
  endtask

  task automatic allow_overflow(bit allowed);
    sb.allow_overflow(allowed, $realtime);
  endtask

  task automatic check_status(bit [2:0] mask, bit [2:0] value, string what);
    bit [2:0] status;
    status_read(status);
    if ((status & mask) != (value & mask))
      fail($sformatf("STATUS %b, expected %b under mask %b (%s)", status, value, mask, what));
  endtask

  // ==========================================================================
  // Overflow status
  // ==========================================================================
  localparam int ID_REVISION = 2;

  task automatic expect_overflowed(bit value, string what);
    check_status(3'b010, {1'b0, value, 1'b0}, what);
  endtask

  // A clear, then STATUS until COPY_BUSY reads 0
  task automatic clear_and_expect(bit expected, string what);
    bit [2:0] status;
    reg_write(12'h004, 32'h0000_0002);
    for (int i = 0; i < 3; i++) begin
      status_read(status);
      if (!status[2])
        break;
    end
    if (status[2])
      fail($sformatf("STATUS.COPY_BUSY still set at the third read after a clear (%s)", what));
    else if (status[1] != expected)
      fail($sformatf("OVERFLOWED %0d once the clear is copied, expected %0d (%s)", status[1], expected, what));
  endtask

  // Falling edge of hclk ahead of the first rising edge after a time
  task automatic hclk_edge_after(realtime after);
    do
      @(negedge hclk);
    while ($realtime + hclk_period / 2 <= after);
  endtask

  // Read, write with bit 1 at 0, or clear of STATUS, from this falling edge
  // of hclk or the next
  task automatic status_access(int kind, output bit [2:0] status, input bit at_once = 1'b1);
    bit [31:0] value;
    bit        error;
    case (kind)
      0:       ahb_access(1'b0, 12'h004, 3'd2, 32'h0, value, error, at_once);
      1:       ahb_access(1'b1, 12'h004, 3'd2, 32'hFFFF_FFFD, value, error, at_once);
      default: ahb_access(1'b1, 12'h004, 3'd2, 32'h0000_0002, value, error, at_once);
    endcase
    if (error)
      fail($sformatf("ERROR response to a STATUS access of kind %0d", kind));
    status = value[2:0];
  endtask

  // STATUS access in the first hclk cycle after a core reset
  task automatic core_reset_then_status(int kind);
    realtime  release_edge;
    bit [2:0] status;
    core_reset_cycles = 32;
    while (core_reset_cycles > 8)
      @(tick);
    release_edge = $realtime + (core_reset_cycles + 1.5) * period;
    hclk_edge_after(release_edge);
    status_access(kind, status);
    if (kind == 0 && status[1])
      fail("OVERFLOWED read 1 in the first hclk cycle after a core reset");
  endtask

  // STATUS access in the first hclk cycle after an ATB reset
  task automatic atb_reset_then_status(int kind);
    realtime  release_edge;
    bit [2:0] status;
    atb_reset_cycles = 8;
    while (atb_reset_cycles > 1)
      @(tick);
    release_edge = last_rise + 12 * period;
    hclk_edge_after(release_edge);
    status_access(kind, status);
    if (kind == 0 && !status[1])
      fail("OVERFLOWED read 0 in the first hclk cycle after an ATB reset");
  endtask

  // Bundles with two far targets, one a cycle, overflow the byte queue. A
  // few single lanes after them carry the restart, after a gap of idle
  // cycles when one is given.
  task automatic far_burst(int length, int gap = 0);
    program_mode_t mode = core_program.mode;
    core_program.mode = PROGRAM_TWO_FAR;
    for (int i = 0; i < length; i++)
      scripted.push_back(core_program.next());
    core_program.mode = mode;
    repeat (gap)
      scripted.push_back(core_program.idle_bundle());
    for (int i = 0; i < 8; i++) begin
      repeat (3)
        scripted.push_back(core_program.idle_bundle());
      scripted.push_back(single_lane_bundle());
    end
  endtask

  // A few single lanes carry any overflow restart still pending, and the
  // FIFO is then left to drain
  task automatic settle_stream();
    ready_mode = READY_ALWAYS;
    for (int i = 0; i < 4; i++) begin
      repeat (3)
        scripted.push_back(core_program.idle_bundle());
      scripted.push_back(single_lane_bundle());
    end
    while (scripted.size() > 0)
      @(tick);
    wait_cycles(60);
    drain(10);
  endtask

  task automatic wait_overflow_seen(longint seen, string what);
    for (int i = 0; i < 4000 && sb.overflows == seen; i++)
      @(tick);
    if (sb.overflows == seen)
      fail($sformatf("no OVERFLOW after %s", what));
    wait_cycles(80);
  endtask

  // A burst pushed at a falling edge of core_clk starts at the second
  // rising edge after it
  task automatic burst_at(realtime start, int length, int gap);
    while (last_rise + 2 * period < start - 0.5 * period)
      @(tick);
    far_burst(length, gap);
  endtask

  // Clear sweep results
  int sweep_must_one;
  int sweep_must_zero;
  int sweep_either;
  int sweep_offset_min = 1000;
  int sweep_offset_max = -1000;
  bit sweep_offsets [96];
  int sweep_alone;
  localparam int ALONE_GAP = 40;
  int sweep_alone_min = 1000;
  int sweep_alone_max = -1000;

  // Clear against an overflow whose first lost bundle lies offset cycles
  // from the clear's H0. Lead is the number of burst bundles ahead of it.
  task automatic clear_meets_overflow(int offset, int lead, int gap = 0);
    realtime  planned;
    realtime  written;
    realtime  first_loss;
    realtime  last_loss;
    realtime  last_restart;
    int       known = sb.loss_from.size();
    bit [2:0] status;
    int       measured;
    @(negedge hclk);
    planned = $realtime + 10.5 * hclk_period;

    // A gap step counts from the first core_clk edge at or after H0, since
    // the drift of hclk would otherwise skip some offsets from that edge
    if (gap > 0)
      planned = last_rise + $ceil((planned - last_rise) / period - 0.001) * period;
    fork
      burst_at(planned + (offset - lead) * period, lead + 1, gap);
      begin
        repeat (9)
          @(negedge hclk);
        status_access(2, status);
        written = written_time;
        for (int i = 0; i < 3 && status[2]; i++)
          status_read(status);
      end
    join

    // The decoder needs 13 bytes behind the restart, so the partial word
    // is flushed
    while (scripted.size() > 0)
      @(tick);
    wait_cycles(40);
    flush();
    drain(10);
    status_read(status);
    if (sb.loss_from.size() == known && gap > 0) begin
      sweep_must_zero++;
      if (status[1])
        fail($sformatf("clear at %0t refused with no trace lost", written));
      return;
    end
    if (sb.loss_from.size() == known) begin
      fail($sformatf("no OVERFLOW from a burst against the clear at %0t", written));
      return;
    end

    // Every overflow of the burst
    first_loss   = sb.loss_from[known];
    last_restart = sb.loss_restart[sb.loss_restart.size() - 1];
    last_loss    = sb.loss_last[known];
    for (int i = known + 1; i < sb.loss_last.size(); i++)
      if (sb.loss_last[i] > last_loss)
        last_loss = sb.loss_last[i];
    measured = int'((first_loss - written) / period);
    if (measured >= -64 && measured < 32)
      sweep_offsets[measured + 64] = 1'b1;
    if (measured < sweep_offset_min)
      sweep_offset_min = measured;
    if (measured > sweep_offset_max)
      sweep_offset_max = measured;
    if (verbose)
      $display("%0t sweep step gap %0d: first lost %0.2f, last lost %0.2f, restart %0.2f cycles from H0, OVERFLOWED %0d",
               $realtime, gap, (first_loss - written) / period, (last_loss - written) / period,
               (last_restart - written) / period, status[1]);

    // One lost bundle with the restart behind the gap
    if (gap > 0 && last_loss == first_loss && last_restart > last_loss + gap * period) begin
      measured = int'((last_loss - written) / period);
      sweep_alone++;
      if (measured < sweep_alone_min)
        sweep_alone_min = measured;
      if (measured > sweep_alone_max)
        sweep_alone_max = measured;
    end

    // The restart bound follows from the latency bound, and is tighter than
    // the 64 cycles of the port behaviour document
    if (sb.at_or_after(last_loss, written, sb.SURE_WINDOW)) begin
      sweep_must_one++;
      if (!status[1])
        fail($sformatf("clear at %0t hid an overflow from %0t with its last lost bundle at %0t",
                       written, first_loss, last_loss));
    end else if (!sb.at_or_after(last_loss, written, sb.DOUBT_WINDOW)
                 || last_restart < written - (sb.RESTART_REACH + 1) * period) begin
      sweep_must_zero++;
      if (status[1])
        fail($sformatf("clear at %0t refused after an overflow with its last lost bundle at %0t and its restart at %0t",
                       written, last_loss, last_restart));
    end else begin
      sweep_either++;
    end
  endtask

  // The burst length to the first lost bundle, then the sweep
  task automatic clear_sweep();
    longint  seen = sb.overflows;
    realtime start;
    int      lead;
    pause_traffic();
    ready_mode = READY_ALWAYS;
    start = last_rise + 2 * period;
    far_burst(32);
    wait_overflow_seen(seen, "a calibration burst");
    lead = int'((sb.loss_from[sb.loss_from.size() - 1] - start) / period + 0.5);
    flush();
    drain(10);
    if (lead < 2 || lead > 28) begin
      fail($sformatf("first lost bundle %0d cycles into a burst", lead));
      lead = 14;
    end
    // One bundle more than the calibration, since a random bundle of the
    // burst can be a byte shorter and fill the queue exactly
    for (int offset = -48; offset <= 12; offset++)
      clear_meets_overflow(offset, lead + 1);

    // The burst's last bundle is lost alone and the restart waits behind
    // idle cycles, so that no later loss covers a clear that wins at C.
    // Whether the queue then takes one bundle fewer than the calibration
    // shows depends on the clock period and the random packet sizes, so a
    // burst one bundle shorter and one of the measured length are both
    // placed, and a step that loses nothing must read 0.
    for (int offset = -16; offset <= 2; offset++) begin
      clear_meets_overflow(offset, lead - 1, ALONE_GAP);
      clear_meets_overflow(offset, lead, ALONE_GAP);
    end
    if (sweep_alone == 0)
      fail("no step of the clear sweep lost one bundle alone");
    $display("clear sweep: first lost bundle from %0d to %0d cycles after H0 (%0d offsets), burst lead %0d,",
             sweep_offset_min, sweep_offset_max, sweep_offsets.sum() with (int'(item)), lead);
    $display("  one bundle lost alone in %0d steps, from %0d to %0d cycles after H0,", sweep_alone,
             sweep_alone_min, sweep_alone_max);
    $display("  OVERFLOWED required 1 in %0d, 0 in %0d, either in %0d", sweep_must_one,
             sweep_must_zero, sweep_either);
  endtask

  // ==========================================================================
  // Bus error status
  // ==========================================================================
  // Transfers back to back. Each address phase is presented in the data
  // phase of the transfer before it, so the next address is taken at the
  // edge that ends the second cycle of an ERROR response or the last wait
  // state of a write.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        error;
    bit        error_first;
    int        waits;
    realtime   accepted;
  } ahb_transfer_t;

  ahb_transfer_t pipeline [$];

  function automatic ahb_transfer_t transfer(bit write, bit [11:0] address, bit [2:0] size,
                                             bit [31:0] wdata = 32'h0);
    ahb_transfer_t item;
    item          = '{default: '0};
    item.write    = write;
    item.address  = address;
    item.size     = size;
    item.wdata    = wdata;
    return item;
  endfunction

  function automatic void pipeline_done(int index);
    ahb_transfer_t item  = pipeline[index];
    string         where = $sformatf("%s of size %0d at %h", item.write ? "write" : "read", item.size,
                                     item.address);
    if (item.size != 3'd2)
      bus_error_check(item.error && item.error_first && item.waits == 1,
                      $sformatf("%s: ERROR %b after %0d wait states, first cycle ERROR %b", where,
                                item.error, item.waits, item.error_first));
    else
      bus_error_check(!item.error && !item.error_first && (item.write ? item.waits <= 4 : item.waits == 0),
                      $sformatf("%s: ERROR %b after %0d wait states", where, item.error, item.waits));
    if (!item.error && !item.write && $isunknown(item.rdata))
      bus_error_check(1'b0, $sformatf("ahb_rdata unknown in the %s", where));

    // Overflow status and register copies as for single transfers
    if (item.size == 3'd2 && !item.error && item.address[11:2] == 10'h001) begin
      if (!item.write)
        sb.status_read(item.accepted, item.rdata[2:0]);
      else if (item.wdata[1])
        sb.status_clear($realtime);
    end
    if (item.size == 3'd2 && !item.error && item.write)
      mirror_write(item.address, item.wdata);
    bus_error_transfer(item.write, item.address, item.wdata, item.rdata, item.error);
  endfunction

  task automatic ahb_pipeline();
    int next_address = 0;
    int in_data      = -1;
    @(negedge hclk);
    while (next_address < pipeline.size() || in_data >= 0) begin
      if (next_address < pipeline.size()) begin
        ahb_sel   = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr  = pipeline[next_address].address;
        ahb_write = pipeline[next_address].write;
        ahb_size  = pipeline[next_address].size;
      end else begin
        ahb_sel   = rng.chance(200);
        ahb_trans = 2'b00;
        ahb_addr  = 12'(rng.next64());
        ahb_write = rng.below(2);
        ahb_size  = 3'(rng.next64());
      end
      ahb_wdata = (in_data >= 0 && pipeline[in_data].write) ? pipeline[in_data].wdata : 32'(rng.next64());
      @(posedge hclk);

      // Data phase: ends with ahb_readyout high, else a wait state or the
      // first cycle of an ERROR response
      if (in_data >= 0) begin
        if (ahb_readyout === 1'b1) begin
          pipeline[in_data].rdata = ahb_rdata;
          pipeline[in_data].error = ahb_resp;
          written_time = $realtime;
          pipeline_done(in_data);
        end else begin
          if (pipeline[in_data].waits == 0)
            pipeline[in_data].error_first = ahb_resp === 1'b1;
          else if (ahb_resp !== 1'b0)
            bus_error_check(1'b0, $sformatf("ahb_resp %b in wait state %0d", ahb_resp,
                                            pipeline[in_data].waits));
          if (++pipeline[in_data].waits > 64) begin
            bus_error_check(1'b0, "ahb_readyout low for 64 cycles in a data phase");
            next_address = pipeline.size();
            in_data      = -1;
          end
        end
      end

      // Address phase: taken with ahb_readyout high
      if (ahb_readyout === 1'b1) begin
        if (next_address < pipeline.size()) begin
          in_data = next_address;
          pipeline[in_data].accepted = $realtime;
          address_time = $realtime;
          next_address++;
        end else begin
          in_data = -1;
        end
      end
      @(negedge hclk);
    end
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
  endtask

  // Transfers that the slave does not take: IDLE and BUSY of every size,
  // and NONSEQ with ahb_sel low. Each must get a zero-wait OKAY.
  task automatic transfers_not_taken(bit write);
    for (int size = 0; size < 8; size++) begin
      for (int kind = 0; kind < 3; kind++) begin
        @(negedge hclk);
        ahb_sel   = kind != 2;
        ahb_trans = (kind == 2) ? 2'b10 : 2'(kind);
        ahb_addr  = 12'h004;
        ahb_write = write;
        ahb_size  = 3'(size);
        ahb_wdata = 32'hFFFF_FFFF;
        @(posedge hclk);
        bus_error_check(ahb_readyout === 1'b1 && ahb_resp === 1'b0,
                        $sformatf("readyout %b resp %b ahead of HTRANS %b size %0d with ahb_sel %b",
                                  ahb_readyout, ahb_resp, ahb_trans, size, ahb_sel));
      end
    end
    @(negedge hclk);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = '0;
    @(posedge hclk);
    bus_error_check(ahb_readyout === 1'b1 && ahb_resp === 1'b0,
                    $sformatf("readyout %b resp %b after the last untaken transfer", ahb_readyout, ahb_resp));
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  task automatic case_begin(string name);
    bus_error_case = name;
    bus_error_label();
  endtask

  // A case must have judged reads with the bit at 1 and at 0 as planned
  task automatic case_end(int ones, int zeros);
    if (bus_error_ones[bus_error_case] < ones || bus_error_zeros[bus_error_case] < zeros)
      bus_error_check(1'b0, $sformatf("%0d STATUS reads judged at 1 and %0d at 0, planned %0d and %0d",
                                      bus_error_ones[bus_error_case], bus_error_zeros[bus_error_case],
                                      ones, zeros));
    bus_error_case = "model";
  endtask

  task automatic bus_error_read(output bit [31:0] value);
    reg_read(12'h004, value);
  endtask

  task automatic bus_error_raise(bit write, bit [11:0] address, bit [2:0] size);
    bit [31:0] value;
    bit        error;
    ahb_access(write, address, size, 32'hFFFF_FFFF, value, error);
  endtask

  task automatic bus_error_clear();
    reg_write(12'h004, 32'h0000_0008);
  endtask

  // The register clock gates stay closed from an AHB reset to the next
  // accepted write, so a bit on a gated leaf would miss these sets
  task automatic expect_no_write(string what);
    bus_error_check(writes_since_ahb_reset == 0,
                    $sformatf("%0d writes since the AHB reset ahead of %s", writes_since_ahb_reset, what));
  endtask

  // AHB reset alone at its minimum length
  task automatic bus_error_ahb_reset();
    bus_error_check(core_rst_n && atb_rst_n && core_reset_cycles == 0 && atb_reset_cycles == 0,
                    "core or ATB reset asserted with the AHB reset");
    ahb_reset(8);
  endtask

  // ==========================================================================
  // Power-on
  // ==========================================================================
  // All three resets start asserted and clk_align loads the phase while the
  // core and ATB resets overlap, as the cluster clock controller does.
  task automatic power_on();
    atb_marker = sb.model.atb_reset(0);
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

    // Both releases on one edge: 9 atb_clk cycles after the pulse
    core_reset_cycles = 42;
    atb_reset_cycles  = 9;
    wait_cycles(48);
    while (!ahb_rst_n)
      @(tick);
    mirror_reset();
    sb.model.set_config(mirror_config());
    traffic_on = 1'b0;
    // Whatever the memories did before the resets acted is not judged
    te_sram_monitor_pkg::same_row_collisions = 0;
    te_sram_monitor_pkg::idle_write_edges    = 0;
    te_sram_monitor_pkg::idle_read_edges     = 0;
    te_sram_monitor_pkg::read_events.delete();
    written_base       = te_sram_monitor_pkg::byte_writes;
    received_base      = sb.bytes_received;
    flush_counts_valid = 1'b1;
  endtask

  task automatic restart_trace();
    pause_traffic();
    set_trace(1'b1);
    commit_config();
    traffic_on = 1'b1;
  endtask

  task automatic start_trace();
    set_trace(1'b1);
    commit_config();
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish_run();
    pause_traffic();
    scripted.delete();
    ready_mode = READY_ALWAYS;
    while (atb_reset_cycles > 0 || core_reset_cycles > 0 || align_request)
      @(tick);
    wait_cycles(40);
    drain(20);

    // A few bundles with everything traced report a drop still pending
    clear_comparators();
    reg_write(12'h008, 32'hF);
    set_trace(1'b1);
    commit_config();
    core_program.mode          = PROGRAM_RANDOM;
    core_program.idle_permille = 500;
    core_program.far_permille  = 100;
    core_program.burst_permille = 0;
    core_program.error_permille = 0;
    traffic_on = 1'b1;
    wait_cycles(100);
    pause_traffic();
    wait_cycles(40);
    drain(20);
    flush();
    drain(20);
    sb.finish();
    if (sb.worst_latency > 0)
      $display("latency worst %0d cycles, bundle retired at %0t", sb.worst_latency, sb.worst_latency_time);
    $display("core_clk cycles %0d, bundles driven %0d generated and %0d scripted, %0d emitted by the model",
             cycle, bundles_generated, bundles_scripted, sb.model.emitted_bundles);
    $display("bundles delivered %0d lost %0d, lanes traced %0d, SYNC %0d, OVERFLOW %0d, ALIGN %0d, damaged %0d",
             sb.delivered_bundles, sb.lost_bundles, sb.delivered_lanes, sb.syncs, sb.overflows,
             sb.decoder.align_count, sb.decoder.loss_count);
    $display("beats %0d, PAD bytes %0d, clk_align pulses %0d, held edges %0d, restarts after core resets %0d",
             sb.beats, sb.decoder.pad_bytes, align_pulses, held_edges, sb.restarts_checked);
    $display("STATUS reads checked for OVERFLOWED %0d, clears %0d, applied for certain %0d",
             sb.status_reads_checked, sb.clear_written.size(), sb.clears_certain);
    report_bus_error();
    if (sb.delivered_bundles == 0)
      fail("no bundle delivered");
    if (te_sram_monitor_pkg::same_row_collisions > 0)
      fail($sformatf("%0d SRAM edges wrote and read one row", te_sram_monitor_pkg::same_row_collisions));
    if (te_sram_monitor_pkg::idle_write_edges > 0 || te_sram_monitor_pkg::idle_read_edges > 0)
      fail($sformatf("bank clocks not gated: %0d write and %0d read clock edges on idle macros",
                     te_sram_monitor_pkg::idle_write_edges, te_sram_monitor_pkg::idle_read_edges));
    if (test_name == "workload")
      report_workload();
    if (test_name == "trickle")
      report_trickle();
    if (test_name == "sync")
      report_sync();
    if (sb.errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, sb.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // One line for each case of the bus error checks, and the totals
  task automatic report_bus_error();
    int judged = 0;
    int failed = 0;
    int ones   = 0;
    foreach (bus_error_names[i]) begin
      string name = bus_error_names[i];
      judged += bus_error_judged[name];
      failed += bus_error_failed[name];
      ones   += bus_error_ones[name];
      if (bus_error_names.size() > 1 || bus_error_failed[name] > 0)
        $display("CASE bus_error.%s: %s, %0d of %0d checks failed, STATUS judged %0d at 1 and %0d at 0%s",
                 name, bus_error_failed[name] > 0 ? "FAIL" : "PASS", bus_error_failed[name],
                 bus_error_judged[name], bus_error_ones[name], bus_error_zeros[name],
                 bus_error_failed[name] > 0 ? {", first: ", bus_error_first[name]} : "");
    end
    $display("STATUS.BUS_ERROR checks %0d, failed %0d: %0d of %0d reads of 1 as 0, %0d ID, %0d other",
             judged, failed, bus_error_kinds.exists("missing") ? bus_error_kinds["missing"] : 0, ones,
             bus_error_kinds.exists("id") ? bus_error_kinds["id"] : 0,
             bus_error_kinds.exists("other") ? bus_error_kinds["other"] : 0);
  endtask

  // Stops a run that hangs
  initial begin
    #(4ms);
    $display("ERROR watchdog at %0t in %s", $realtime, test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  // --------------------------------------------------------------------------
  // workload: eight lanes every cycle, 32 bytes an enc_clk cycle, full drain
  // --------------------------------------------------------------------------
  realtime window_start = 0.0;
  longint  window_cycles = '0;

  task automatic run_workload();
    start_trace();
    core_program.mode         = PROGRAM_LOOP;
    core_program.need_restart = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(300);

    // Sustained trace, measured over a window
    window_start  = last_rise + period;
    window_cycles = 4000;
    sb.set_window(window_start, window_start + window_cycles * period);
    wait_cycles(4000);

    // 16 bytes each core_clk cycle, no periodic sync to keep the rate exact
    pause_traffic();
    reg_write(12'h00C, 32'd0);
    commit_config();
    core_program.mode         = PROGRAM_SIXTEEN;
    core_program.need_restart = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(SIXTEEN_CYCLES);

    // Fill the FIFO with ATB stalled, then a core reset with no room for ALIGN
    allow_overflow(1'b1);
    ready_mode = READY_NEVER;
    wait_cycles(1500);
    pause_traffic();
    wait_cycles(100);
    core_reset(32);
    wait_cycles(20);

    // Drain a full FIFO
    drain_beats   = 0;
    drain_cycles  = 0;
    drain_started = 1'b0;
    measure_drain = 1'b1;
    ready_mode    = READY_ALWAYS;
    drain(20);
    allow_overflow(1'b0);

    // Trace again after the overflow
    reg_write(12'h00C, 32'd1024);
    commit_config();
    core_program.mode         = PROGRAM_LOOP;
    core_program.need_restart = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(800);
  endtask

  task automatic report_workload();
    real retired = real'(sb.window_lanes) / real'(window_cycles);
    real drained = (drain_cycles > 0) ? 16.0 * real'(drain_beats) / real'(drain_cycles) : 0.0;
    $display("FIGURE retired_per_core_cycle %0.2f", retired);
    $display("FIGURE atb_bytes_per_cycle %0.2f", drained);
    $display("FIGURE retire_to_fifo_max_cycles %0d", sb.worst_latency);
    if (retired < 8.0)
      fail($sformatf("%0.2f instructions traced a cycle", retired));
    if (drain_beats < DRAIN_BEATS)
      fail($sformatf("drain of a full FIFO gave only %0d beats", drain_beats));
    if (drained < 16.0)
      fail($sformatf("drain of %0.2f bytes an atb_clk cycle", drained));
  endtask

  // --------------------------------------------------------------------------
  // trickle: one byte an enc_clk cycle, idle time-out and flush
  // --------------------------------------------------------------------------
  int partial_words_closed = '0;

  task automatic expect_partial_word(bit pending, string what);
    longint written  = te_sram_monitor_pkg::byte_writes - written_base;
    longint received = sb.bytes_received - received_base;
    if (pending && written % 16 != 0) begin
      partial_words_closed++;
      if (received >= written)
        fail($sformatf("partial word sent too early (%s)", what));
    end
    if (!pending && received != written)
      fail($sformatf("%0d bytes written, %0d received (%s)", written, received, what));
  endtask

  // The closed word follows the last complete one after N - 2 to N + 8 cycles
  task automatic check_idle_close(int timeout);
    longint gap = last_beat_cycle - previous_beat_cycle;
    if (gap < timeout - 2 || gap > timeout + 8)
      fail($sformatf("idle time-out of %0d closed the word after %0d cycles", timeout, gap));
  endtask

  task automatic run_trickle();
    longint pads;
    start_trace();
    core_program.mode         = PROGRAM_TRICKLE;
    core_program.need_restart = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(300);
    pads = sb.decoder.pad_bytes;
    wait_cycles(6000);
    if (sb.decoder.pad_bytes != pads)
      fail("PAD bytes sent during a steady trickle");

    // Idle time-out of 64 atb_clk cycles
    traffic_on = 1'b0;
    wait_cycles(40);
    wait_atb_cycles(40);
    expect_partial_word(1'b1, "idle time-out of 64");
    wait_atb_cycles(64);
    expect_partial_word(1'b0, "idle time-out of 64");
    if (partial_words_closed > 0)
      check_idle_close(64);

    // Time-out off: only a flush sends the partial word
    reg_write(12'h014, 32'd0);
    commit_config();
    traffic_on = 1'b1;
    wait_cycles(333);
    traffic_on = 1'b0;
    wait_cycles(40);
    wait_atb_cycles(300);
    expect_partial_word(1'b1, "time-out off");
    flush();
    wait_atb_cycles(4);
    expect_partial_word(1'b0, "flush");

    // Short time-out
    reg_write(12'h014, 32'd5);
    commit_config();
    traffic_on = 1'b1;
    wait_cycles(500);
    traffic_on = 1'b0;
    wait_cycles(40);
    wait_atb_cycles(20);
    expect_partial_word(1'b0, "idle time-out of 5");

    // Flush during traffic
    traffic_on = 1'b1;
    wait_cycles(200);
    flush();
    wait_cycles(200);
  endtask

  task automatic report_trickle();
    check_status(3'b010, 3'b000, "no overflow in trickle");
    if (sb.bytes_received - received_base != te_sram_monitor_pkg::byte_writes - written_base)
      fail($sformatf("%0d beats for %0d bytes written", sb.beats,
                     te_sram_monitor_pkg::byte_writes - written_base));
    if (sb.decoder.pad_bytes > 16 * (afready_count + 4))
      fail($sformatf("%0d PAD bytes", sb.decoder.pad_bytes));
  endtask

  // --------------------------------------------------------------------------
  // sync: period boundary at every offset, syncreq, trace enable, periods
  // next to the longest SYNC bundle
  // --------------------------------------------------------------------------
  // The plan follows the sync count of the next bundle. Each bundle follows
  // ten idle cycles, so that a due SYNC may not wait, except a bundle on the
  // edge right after a SYNC bundle. That one is never due, since no SYNC
  // bundle reaches the periods used here.
  localparam int PLAN_GAP     = 10;
  localparam int RESTART_SLOT = ALIGN_BYTES + SYNC_BYTES;

  int plan_period;
  int plan_count;
  bit plan_synced;
  int edge_periods [$];

  task automatic plan_bundle(int bytes, bit next_edge = 1'b0);
    if (next_edge && !(plan_synced && plan_count < plan_period))
      fail($sformatf("bundle planned on the edge after a SYNC bundle that may be due, count %0d",
                     plan_count));
    if (!next_edge)
      repeat (PLAN_GAP)
        scripted.push_back(core_program.idle_bundle());
    scripted.push_back(core_program.measured_bundle(bytes));
    plan_synced = !next_edge && plan_count >= plan_period;
    plan_count  = plan_synced ? RESTART_SLOT + bytes : plan_count + bytes;
  endtask

  task automatic plan_sync_on(int bytes);
    do
      plan_bundle(bytes);
    while (!plan_synced);
  endtask

  // Bundles of 13, 22 or 15 bytes set the count modulo 4, and BLOCKs of 4
  // bytes bring it to the target
  task automatic plan_reach(int target);
    int left  = target - plan_count;
    int first = (left % 4 == 1) ? 13 : (left % 4 == 2) ? 22 : (left % 4 == 3) ? 15 : 0;
    if (target > plan_period || left < first)
      fail($sformatf("sync count %0d not reachable from %0d", target, plan_count));
    if (first > 0)
      plan_bundle(first);
    repeat ((left - first) / 4)
      plan_bundle(4);
  endtask

  // A light bundle one byte short of the period, then a bundle of 24 bytes
  // at the period, which takes the SYNC and is followed on the next edge
  task automatic period_edge_step(int value);
    int followers [5] = '{4, 13, 15, 22, 24};
    edge_periods.push_back(value);
    pause_traffic();
    reg_write(12'h00C, 32'(value));
    set_trace(1'b0);
    commit_config();
    core_program.isa = 1'b1;
    set_trace(1'b1);
    commit_config();
    // The first SYNC comes more than 64 cycles after the write, so that
    // the scoreboard sees one period in force from there on
    wait_cycles(70);
    plan_period = value;
    plan_count  = RESTART_SLOT + 4;
    plan_synced = 1'b1;
    scripted.push_back(core_program.measured_bundle(4));
    for (int round = 0; round < 2; round++) begin
      foreach (followers[i]) begin
        plan_sync_on(4);
        plan_reach(value - 1);
        plan_bundle(4);
        plan_sync_on(4);
        plan_reach(value);
        plan_bundle(24);
        plan_bundle(followers[i], 1'b1);
      end
    end
    while (scripted.size() > 0)
      @(tick);
    wait_cycles(60);
  endtask

  task automatic report_sync();
    foreach (edge_periods[i]) begin
      int value    = edge_periods[i];
      int short_of = sb.period_short_of.exists(value) ? sb.period_short_of[value] : 0;
      int at       = sb.period_at.exists(value) ? sb.period_at[value] : 0;
      int after    = sb.long_sync_followers.exists(value) ? sb.long_sync_followers[value] : 0;
      $display("SYNC_PERIOD %0d: light bundles judged at %0d bytes %0d, at %0d bytes %0d, %s %0d bytes %0d",
               value, value - 1, short_of, value, at, "bundles on the edge after a SYNC bundle of",
               LONGEST_SYNC_BUNDLE, after);
      if (short_of == 0 || at == 0 || after == 0)
        fail($sformatf("SYNC_PERIOD %0d: a planned case was not delivered", value));
    end
  endtask

  task automatic run_sync();
    start_trace();
    core_program.mode          = PROGRAM_TWO_REGIONS;
    core_program.idle_permille = 750;
    core_program.need_restart  = 1'b1;
    for (int step = 0; step < 16; step++) begin
      pause_traffic();
      reg_write(12'h00C, 32'(90 + 9 * step + rng.below(9)));
      commit_config();
      traffic_on = 1'b1;
      wait_cycles(100 + rng.below(50));
      if (step % 3 == 1)
        syncreq_request = 1'b1;
      wait_cycles(150);
    end

    // Requests alone
    pause_traffic();
    reg_write(12'h00C, 32'd0);
    commit_config();
    core_program.mode = PROGRAM_RANDOM;
    traffic_on = 1'b1;
    for (int i = 0; i < 8; i++) begin
      wait_cycles(40 + rng.below(120));
      syncreq_request = 1'b1;
    end
    wait_cycles(100);

    // A request sampled around the forced SYNC of a restart after a
    // protocol error, at eight offsets between the two
    core_program.mode = PROGRAM_RANDOM;
    for (int offset = 0; offset < 8; offset++) begin
      pause_traffic();
      scripted.push_back(core_program.error_bundle());
      wait_cycles(30);
      atb_offset(offset);
      scripted.push_back(core_program.restart_bundle(8));
      syncreq_request = 1'b1;
      traffic_on = 1'b1;
      wait_cycles(60);
    end

    // Trace enable from 0 to 1
    pause_traffic();
    reg_write(12'h00C, 32'd200);
    set_trace(1'b0);
    commit_config();
    traffic_on = 1'b1;
    wait_cycles(150);
    pause_traffic();
    set_trace(1'b1);
    commit_config();
    traffic_on = 1'b1;
    wait_cycles(400);

    // Periods next to the longest SYNC bundle
    for (int value = 61; value <= 64; value++)
      period_edge_step(value);
  endtask

  // --------------------------------------------------------------------------
  // overflow: drops at the queue and at the FIFO, release at every offset
  // --------------------------------------------------------------------------
  task automatic run_overflow();
    start_trace();
    allow_overflow(1'b1);

    // Two far targets in every bundle with ATB ready
    core_program.mode         = PROGRAM_TWO_FAR;
    core_program.need_restart = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(200);
    pause_traffic();
    drain(10);

    // Fill the FIFO, then stall and release around the drop
    core_program.mode         = PROGRAM_SIXTEEN;
    core_program.need_restart = 1'b1;
    ready_mode = READY_NEVER;
    traffic_on = 1'b1;
    wait_cycles(1200);
    core_program.mode            = PROGRAM_RANDOM;
    core_program.far_permille    = 700;
    core_program.branch_permille = 250;
    core_program.burst_permille  = 100;
    core_program.idle_permille   = 50;
    for (int offset = 0; offset < 8; offset++) begin
      atb_offset(offset % 4);
      ready_mode = READY_ALWAYS;
      wait_atb_cycles(6 + offset);
      if (offset == 3)
        syncreq_request = 1'b1;
      ready_mode = READY_NEVER;
      wait_cycles(120 + 7 * offset);
    end

    // Partial readiness while the stream recovers
    ready_mode     = READY_RANDOM;
    ready_permille = 300;
    wait_cycles(1500);
    ready_mode = READY_ALWAYS;
    pause_traffic();
    drain(10);
    check_status(3'b010, 3'b010, "OVERFLOWED after drops");

    // A write with bit 1 at 0 changes nothing. A clear with no trace lost
    // reads 0 once copied.
    reg_write(12'h004, 32'hFFFF_FFFD);
    expect_overflowed(1'b1, "write of STATUS with bit 1 at 0");
    settle_stream();
    clear_and_expect(0, "clear with the stream idle");
    clear_and_expect(0, "clear with OVERFLOWED at 0");
    core_reset(32);
    check_status(3'b010, 3'b000, "OVERFLOWED after a core reset");

    // Clear with ATB stalled, the FIFO full and bytes dropped: refused, and
    // applied once the restart is out
    core_program.mode         = PROGRAM_SIXTEEN;
    core_program.need_restart = 1'b1;
    ready_mode = READY_NEVER;
    traffic_on = 1'b1;
    wait_cycles(1300);
    clear_and_expect(1, "clear with ATB stalled and the FIFO full");
    wait_cycles(100);
    expect_overflowed(1'b1, "ATB still stalled after a refused clear");
    ready_mode = READY_ALWAYS;
    wait_cycles(300);
    pause_traffic();
    drain(10);
    settle_stream();
    clear_and_expect(0, "clear after the restart");

    // A clear, then a new overflow
    clear_and_expect(0, "clear ahead of a new overflow");
    begin
      longint seen = sb.overflows;
      far_burst(32);
      wait_overflow_seen(seen, "a burst after a clear");
      drain(10);
      expect_overflowed(1'b1, "overflow after a clear");
    end

    // Clear against an overflow in each cycle around the crossing
    core_program.mode = PROGRAM_RANDOM;
    clear_sweep();
    allow_overflow(1'b0);
    core_program.far_permille   = 200;
    core_program.burst_permille = 0;
    traffic_on = 1'b1;
    wait_cycles(400);
  endtask

  // --------------------------------------------------------------------------
  // errors: three discontinuities, exceptions, AHB error responses
  // --------------------------------------------------------------------------
  task automatic run_errors();
    bit [31:0] value;
    bit        error;
    start_trace();
    core_program.mode               = PROGRAM_RANDOM;
    core_program.exception_permille = 400;
    core_program.junk_permille      = 300;
    core_program.need_restart       = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(500);

    // Exceptions on lane 0
    core_program.lanes_max = 1;
    wait_cycles(200);
    core_program.lanes_max = 8;

    // Three discontinuities, silence, then a restart
    for (int i = 0; i < 3; i++) begin
      pause_traffic();
      scripted.push_back(core_program.error_bundle());
      core_program.need_restart    = 1'b0;
      core_program.restart_permille = 0;
      for (int k = 0; k < 150; k++)
        scripted.push_back(core_program.next_random());
      core_program.restart_permille = 5;
      wait_cycles(90);
      check_status(3'b001, 3'b001, "ERROR after three discontinuities");
      while (scripted.size() > 0)
        @(tick);
      core_program.need_restart = 1'b1;
      traffic_on = 1'b1;
      wait_cycles(100);
      check_status(3'b001, 3'b000, "ERROR cleared by rt_restart");
    end

    // Random protocol errors
    core_program.error_permille = 20;
    wait_cycles(800);
    core_program.error_permille = 0;
    core_program.need_restart   = 1'b1;
    wait_cycles(100);

    // The exception traffic sends more than ATB takes, and the rest of the
    // run adds up to 5.6 KB to the backlog. With more than half the FIFO
    // waiting, the traffic stops until the FIFO has drained.
    if (fifo_backlog() > FIFO_BYTES / 2) begin
      pause_traffic();
      drain(10);
      traffic_on = 1'b1;
    end

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b1, 12'h00C, 3'(size), 32'h0000_0077, value, error);
      if (!error)
        fail($sformatf("no ERROR for a write of size %0d", size));
      ahb_access(1'b0, 12'h000, 3'(size), 32'h0, value, error);
      if (!error)
        fail($sformatf("no ERROR for a read of size %0d", size));
    end

    // A core reset clears STATUS.ERROR
    pause_traffic();
    scripted.push_back(core_program.error_bundle());
    wait_cycles(90);
    check_status(3'b001, 3'b001, "ERROR before a core reset");
    core_reset(32);
    check_status(3'b011, 3'b000, "ERROR and OVERFLOWED after a core reset");
    traffic_on = 1'b1;
    wait_cycles(100);

    // IDLE and BUSY transfers, and the low address bits
    ahb_idle(2'b00);
    ahb_idle(2'b01);
    reg_check(12'h00D);
    reg_check(12'h00E);
    reg_check(12'h00F);

    // ID reads the revision and the number of comparators
    reg_read(12'h018, value);
    if (value != (ID_REVISION << 8 | ADDR_COMPARATORS))
      fail($sformatf("ID reads %h, expected revision %0d and %0d comparators", value,
                     ID_REVISION, ADDR_COMPARATORS));

    // Unused addresses and read-only registers
    reg_write(12'h01C, 32'hFFFF_FFFF);
    reg_write(12'h018, 32'hFFFF_FFFF);
    reg_write(12'h004, 32'hFFFF_FFFF);
    reg_write(12'h200 + 12'(32 * ADDR_COMPARATORS), 32'hFFFF_FFFF);
    check_all_registers();
    wait_cycles(200);
  endtask

  // --------------------------------------------------------------------------
  // filter: ranges at their bounds, include and exclude, EL filter
  // --------------------------------------------------------------------------
  task automatic filter_phase(int cycles);
    commit_config();
    traffic_on = 1'b1;
    wait_cycles(cycles);
    pause_traffic();
    clear_comparators();
    reg_write(12'h008, 32'hF);
  endtask

  // Ranges of one filter step, numbered for the 16-comparator block
  typedef struct {
    int        comparator;
    bit [63:0] low;
    bit [63:0] high;
    bit        enable;
    bit        exclude;
  } filter_range_t;

  filter_range_t filter_ranges [$];

  task automatic filter_range(int comparator, bit [63:0] low, bit [63:0] high, bit enable,
                              bit exclude);
    filter_ranges.push_back('{comparator, low, high, enable, exclude});
  endtask

  // Each range goes to its comparator number modulo ADDR_COMPARATORS, or to
  // the next free comparator above it. Ranges that find every comparator
  // taken wait for a step of their own, with the same length.
  task automatic filter_step(int cycles);
    bit taken [ADDR_COMPARATORS];
    int placed;
    int n;
    while (filter_ranges.size() > 0) begin
      taken  = '{default: 1'b0};
      placed = 0;
      while (filter_ranges.size() > 0 && placed < ADDR_COMPARATORS) begin
        filter_range_t range = filter_ranges.pop_front();
        n = range.comparator % ADDR_COMPARATORS;
        while (taken[n])
          n = (n + 1) % ADDR_COMPARATORS;
        taken[n] = 1'b1;
        placed++;
        set_comparator(n, range.low, range.high, range.enable, range.exclude);
      end
      filter_phase(cycles);
    end
  endtask

  // --------------------------------------------------------------------------
  // Comparator sweep
  // --------------------------------------------------------------------------
  // Each comparator is enabled alone, so its hit on every lane decides the
  // traced mask. The two settings give every bit of each bound once as 1 and
  // once as 0, while the other bound still admits the address.
  localparam bit [63:0] SWEEP_LOW  [2] = '{64'h5555_5555_5555_5555, 64'h2AAA_AAAA_AAAA_AAAA};
  localparam bit [63:0] SWEEP_HIGH [2] = '{64'hAAAA_AAAA_AAAA_AAAA, 64'hD555_5555_5555_5555};

  function longint fifo_backlog();
    return (te_sram_monitor_pkg::byte_writes - written_base) - (sb.bytes_received - received_base);
  endfunction

  // Eight sequential lanes from a restart address, one bundle a cycle
  task automatic sweep_send(bit [63:0] start);
    retire_t r;
    while (fifo_backlog() > FIFO_BYTES / 2)
      @(tick);
    r = core_program.full_sequential();
    r.restart = 1'b1;
    r.target0 = start;
    scripted.push_back(r);
    @(tick);
  endtask

  task automatic sweep_settle();
    while (scripted.size() > 0)
      @(tick);
    wait_cycles(24);
  endtask

  // Addresses that differ from the bound first at bit k. With bit k of the
  // bound at 1 the address is below the bound there, else above it with the
  // lower bits below, so that a compare that loses bit k gives the other
  // answer. The low bound is compared as address >= LOW, the high bound as
  // HIGH >= address. The other lanes step by 4 up from the address for LOW
  // and down to it for HIGH. Below bit 7 that step reaches bit k, so each
  // lane then gets its own bundle.
  task automatic sweep_bit(bit [63:0] bound, bit high_side, int k);
    bit [63:0] bit_k   = 64'd1 << k;
    bit [63:0] below_k = bit_k - 64'd1;
    bit [63:0] address;
    if (!high_side)
      address = bound[k] ? (bound & ~bit_k) : ((bound | bit_k) & ~below_k);
    else
      address = bound[k] ? ((bound & ~bit_k) | below_k) : (bound | bit_k);
    if (k < 7) begin
      for (int lane = 0; lane < LANES; lane++)
        sweep_send(address - 64'(4 * lane));
    end else begin
      sweep_send(high_side ? address - 64'd28 : address);
    end
  endtask

  task automatic sweep_comparator(int n);
    bit [11:0] base = 12'h100 + 12'(32 * n);
    bit [31:0] tag  = 32'(n) << 16;
    bit [63:0] low;
    bit [63:0] high;

    // Distinct words read back field by field, then an inverted range that
    // differs from each address only in bit 63
    low  = {32'h8000_0011 | tag, 32'h1000_0022 | tag};
    high = {32'h7000_0033 | tag, 32'h2000_0044 | tag};
    set_comparator(n, low, high, 1'b1, 1'b0);
    for (int field = 0; field < 5; field++)
      reg_check(base + 12'(4 * field));
    commit_config();
    sweep_send(low & ~(64'd1 << 63));
    sweep_send((high | (64'd1 << 63)) - 64'd28);
    sweep_settle();

    for (int setting = 0; setting < 2; setting++) begin
      low  = SWEEP_LOW[setting];
      high = SWEEP_HIGH[setting];
      reg_write(base + 12'h000, low[31:0]);
      reg_write(base + 12'h004, low[63:32]);
      reg_write(base + 12'h008, high[31:0]);
      reg_write(base + 12'h00C, high[63:32]);
      commit_config();

      // One below, at and one above each bound on every lane
      if (setting == 0) begin
        for (int delta = -31; delta <= 3; delta++)
          sweep_send(low + 64'(delta));
        for (int delta = -31; delta <= 3; delta++)
          sweep_send(high + 64'(delta));
      end
      for (int k = 0; k < 64; k++) begin
        sweep_bit(low, 1'b0, k);
        sweep_bit(high, 1'b1, k);
      end
      sweep_settle();
    end
    reg_write(base + 12'h010, 32'h0);
  endtask

  task automatic run_comparator_sweep();
    pause_traffic();
    core_program.isa = 1'b0;
    for (int n = 0; n < ADDR_COMPARATORS; n++)
      sweep_comparator(n);
    commit_config();
    core_program.need_restart = 1'b1;
  endtask

  task automatic run_filter();
    bit [63:0] base = 64'h0000_7F00_0000_1000;
    start_trace();
    core_program.mode            = PROGRAM_RANDOM;
    core_program.region_low      = base;
    core_program.region_size     = 64'h400;
    core_program.branch_permille = 40;
    core_program.far_permille    = 0;
    core_program.need_restart    = 1'b1;
    pause_traffic();

    // Include range on lane addresses, then on odd bounds
    filter_range(0, base + 64'h100, base + 64'h1FE, 1'b1, 1'b0);
    filter_step(500);
    filter_range(7, base + 64'h101, base + 64'h1FF, 1'b1, 1'b0);
    filter_step(500);

    // Exclude alone, and an exclude inside an include
    filter_range(15, base + 64'h200, base + 64'h2FF, 1'b1, 1'b1);
    filter_step(500);
    filter_range(3, base, base + 64'h3FF, 1'b1, 1'b0);
    filter_range(4, base + 64'h180, base + 64'h183, 1'b1, 1'b1);
    filter_step(500);

    // Two includes, a disabled range, a single address
    filter_range(1, base + 64'h000, base + 64'h07F, 1'b1, 1'b0);
    filter_range(2, base + 64'h300, base + 64'h37F, 1'b1, 1'b0);
    filter_range(5, base, base + 64'h3FF, 1'b0, 1'b1);
    filter_range(6, base + 64'h204, base + 64'h204, 1'b1, 1'b0);
    filter_step(500);

    // Inverted bounds never hit
    filter_range(8, base + 64'h300, base + 64'h100, 1'b1, 1'b0);
    filter_range(9, base + 64'h300, base + 64'h100, 1'b1, 1'b1);
    filter_step(300);

    // EL filter with the level changing
    core_program.context_permille = 300;
    reg_write(12'h008, 32'h5);
    filter_phase(500);
    reg_write(12'h008, 32'h0);
    filter_phase(200);
    core_program.context_permille = 30;

    // Addresses that wrap at 2^64
    core_program.region_low  = 64'hFFFF_FFFF_FFFF_FE00;
    core_program.region_size = 64'h200;
    core_program.need_restart = 1'b1;
    filter_range(10, 64'hFFFF_FFFF_FFFF_FF00, 64'hFFFF_FFFF_FFFF_FFFF, 1'b1, 1'b0);
    filter_range(11, 64'h0, 64'h0000_0000_0000_00FF, 1'b1, 1'b0);
    filter_step(500);

    // Every comparator on random ranges
    core_program.region_low  = base;
    core_program.region_size = 64'h400;
    core_program.need_restart = 1'b1;
    for (int n = 0; n < ADDR_COMPARATORS; n++) begin
      bit [63:0] low = base + (rng.below(64) * 16);
      set_comparator(n, low, low + rng.below(64) * 2, rng.below(4) != 0, rng.below(3) == 0);
    end
    filter_phase(600);

    // Trace off
    set_trace(1'b0);
    filter_phase(200);
    set_trace(1'b1);
    filter_phase(300);

    // Every bit of both bounds of every comparator on every lane
    run_comparator_sweep();
    core_program.region_low  = base;
    core_program.region_size = 64'h400;
    traffic_on = 1'b1;
    wait_cycles(200);
  endtask

  // --------------------------------------------------------------------------
  // resets: each alone in mid-traffic, first access after each
  // --------------------------------------------------------------------------
  // One lane in sequence: a BLOCK of three bytes
  function automatic retire_t single_lane_bundle();
    retire_t r;
    r = core_program.full_sequential();
    r.valid = 8'h01;
    core_program.advance(r, 1);
    return r;
  endfunction

  // A flush leaves the write pointer on a word boundary, and BLOCKs of three
  // bytes then step it to the offset, so that the reset writes its ALIGN and
  // PAD from each byte offset of a word. The idle time-out and the periodic
  // sync are off meanwhile.
  task automatic core_reset_at_offsets();
    longint written;
    int     blocks;
    pause_traffic();
    ready_mode = READY_ALWAYS;
    reg_write(12'h00C, 32'd0);
    reg_write(12'h014, 32'd0);
    commit_config();
    core_program.isa = 1'b0;
    for (int offset = 0; offset < 16; offset++) begin
      scripted.push_back(core_program.restart_bundle(1));
      wait_cycles(30);
      flush();
      wait_cycles(8);
      written = te_sram_monitor_pkg::byte_writes;
      blocks  = (11 * offset) % 16;
      for (int i = 0; i < blocks; i++) begin
        scripted.push_back(single_lane_bundle());
        scripted.push_back(core_program.idle_bundle());
      end
      wait_cycles(2 * blocks + 30);
      if (te_sram_monitor_pkg::byte_writes - written != 3 * blocks)
        fail($sformatf("%0d bytes written for %0d BLOCKs ahead of the reset at offset %0d",
                       te_sram_monitor_pkg::byte_writes - written, blocks, offset));
      core_reset(32);
      wait_cycles(40);
    end
    reg_write(12'h00C, 32'd1024);
    reg_write(12'h014, 32'd64);
    commit_config();
  endtask
  // The FIFO is filled with ATB stalled and 16 bytes a cycle, so that the
  // reset finds less room than ALIGN needs and the packer is already
  // dropping.
  task automatic core_reset_without_room(bit ready_in_reset);
    program_mode_t mode = core_program.mode;
    longint        written;
    pause_traffic();
    reg_write(12'h008, 32'hF);
    commit_config();
    ready_mode = READY_NEVER;
    core_program.mode         = PROGRAM_SIXTEEN;
    core_program.need_restart = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(1500);
    if (fifo_backlog() < FIFO_WORDS * 16 - ALIGN_BYTES + 1)
      fail($sformatf("FIFO holds only %0d bytes ahead of the core reset without room", fifo_backlog()));
    written = te_sram_monitor_pkg::byte_writes;
    core_reset_cycles = 40;
    wait_cycles(26);
    if (ready_in_reset)
      ready_mode = READY_ALWAYS;
    while (core_reset_cycles > 0)
      @(tick);
    if (te_sram_monitor_pkg::byte_writes != written)
      fail($sformatf("%0d bytes written in a core reset without room for ALIGN",
                     te_sram_monitor_pkg::byte_writes - written));
    wait_cycles(60);
    ready_mode = READY_ALWAYS;
    core_program.mode = mode;
    wait_cycles(300);
  endtask

  task automatic run_resets();
    start_trace();
    allow_overflow(1'b1);
    core_program.mode           = PROGRAM_RANDOM;
    core_program.far_permille   = 400;
    core_program.burst_permille = 30;
    core_program.idle_permille  = 80;
    core_program.need_restart   = 1'b1;
    ready_mode     = READY_RANDOM;
    ready_permille = 700;
    traffic_on = 1'b1;
    wait_cycles(800);

    // Core reset alone, long packets in flight
    for (int offset = 0; offset < 4; offset++) begin
      atb_offset(offset);
      core_reset(32 + 3 * offset);
      wait_cycles(300);
    end

    // Core reset at every byte offset of the write pointer
    core_reset_at_offsets();
    ready_mode = READY_RANDOM;
    core_program.need_restart = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(200);

    // ATB reset alone, flush and syncreq in the first cycle after it
    atb_reset_cycles = 8;
    while (atb_reset_cycles > 0 || !atb_rst_n)
      @(tick);
    afvalid_request = 1'b1;
    wait_cycles(400);
    atb_reset_cycles = 10;
    while (atb_reset_cycles > 0 || !atb_rst_n)
      @(tick);
    syncreq_request = 1'b1;
    wait_cycles(400);

    // Clear during an ATB reset: refused
    atb_reset_cycles = 24;
    wait_atb_cycles(8);
    clear_and_expect(1, "clear during an ATB reset");
    while (atb_reset_cycles > 0 || !atb_rst_n)
      @(tick);
    wait_cycles(300);

    // STATUS read, write with bit 1 at 0 and clear in the first hclk cycle
    // after each reset
    for (int kind = 0; kind < 3; kind++) begin
      atb_reset_then_status(kind);
      wait_cycles(300);
      core_reset_then_status(kind);
      wait_cycles(300);
      atb_reset(8);
      wait_cycles(300);
      expect_overflowed(1'b1, "ATB reset ahead of an AHB reset");
      ahb_reset(8);
      begin
        bit [2:0] status;
        status_access(kind, status, 1'b0);
        if (status[2])
          fail("COPY_BUSY read 1 in the first cycle after an AHB reset");
      end
      restart_trace();
      wait_cycles(300);
    end

    // Clear in flight at a core reset, which starts from eight cycles ahead
    // of H0 to eight after it: OVERFLOWED reads 0 after the reset
    for (int offset = -8; offset <= 8; offset += 2) begin
      realtime  planned;
      bit [2:0] status;
      atb_reset(8);
      wait_cycles(300);
      @(negedge hclk);
      planned = $realtime + 2.5 * hclk_period;
      fork
        begin
          while (last_rise + 2 * period < planned + (offset - 0.5) * period)
            @(tick);
          core_reset_cycles = 32;
        end
        begin
          @(negedge hclk);
          status_access(2, status);
        end
      join
      while (core_reset_cycles > 0 || !core_rst_n)
        @(tick);
      wait_cycles(4);
      expect_overflowed(1'b0, $sformatf("core reset %0d cycles from the H0 of a clear", offset));
      wait_cycles(200);
    end

    // AHB reset alone, a write in the first cycle after it
    ahb_reset(8);
    reg_write(12'h008, 32'hE);
    check_all_registers();
    restart_trace();
    wait_cycles(400);

    // Two core resets during one ATB stall
    ready_mode = READY_NEVER;
    wait_cycles(600);
    core_reset(32);
    wait_cycles(300);
    core_reset(40);
    wait_cycles(200);
    ready_mode = READY_ALWAYS;
    wait_cycles(400);

    // Core resets with fewer than 13 bytes free, with ATB ready again during
    // the reset and after the restart. Nothing is written in the reset.
    core_reset_without_room(1'b1);
    core_reset_without_room(1'b0);

    // AHB writes during a core reset
    core_reset_cycles = 400;
    wait_cycles(2);
    reg_write(12'h008, 32'h7);
    reg_write(12'h010, 32'h22);
    commit_config();
    if (core_rst_n)
      fail("core reset ended before the shadows took the writes");
    while (core_reset_cycles > 0)
      @(tick);
    wait_cycles(500);
  endtask

  // --------------------------------------------------------------------------
  // reset_lengths: every reset at its minimum length, alone and together
  // --------------------------------------------------------------------------
  task automatic run_reset_lengths();
    start_trace();
    allow_overflow(1'b1);
    core_program.mode          = PROGRAM_RANDOM;
    core_program.far_permille  = 300;
    core_program.need_restart  = 1'b1;
    ready_mode     = READY_PATTERN;
    ready_pattern  = 16'hB6DB;
    traffic_on = 1'b1;
    wait_cycles(500);

    for (int offset = 0; offset < 4; offset++) begin
      atb_offset(offset);
      core_reset(core_reset_min);
      wait_cycles(250);
    end
    for (int offset = 0; offset < 2; offset++) begin
      atb_reset(8);
      wait_cycles(250);
    end
    ahb_reset(8);
    restart_trace();
    wait_cycles(250);

    // All three together, started at each core_clk cycle of an atb_clk cycle
    for (int offset = 0; offset < 4; offset++) begin
      atb_offset(offset);
      core_reset_cycles = core_reset_min;
      atb_reset_cycles  = 8;
      ahb_reset(8);
      while (core_reset_cycles > 0 || atb_reset_cycles > 0)
        @(tick);
      restart_trace();
      wait_cycles(250);
    end

    // Core and ATB together, the ATB reset ending six cycles later. A core
    // reset longer than 32 cycles starts that much ahead of the ATB request,
    // which is kept on an atb_clk edge.
    atb_offset((4 - (core_reset_min - 32) % 4) % 4);
    core_reset_cycles = core_reset_min;
    wait_cycles(core_reset_min - 32);
    atb_reset_cycles  = 8;
    wait_cycles(290);
  endtask

  // --------------------------------------------------------------------------
  // reset_order: ATB releases before, around and after a core release
  // --------------------------------------------------------------------------
  task automatic run_reset_order();
    bit [2:0] status;

    start_trace();
    core_program.mode          = PROGRAM_RANDOM;
    core_program.idle_permille = 300;
    core_program.need_restart  = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(300);

    // Restart of an ATB reset still owed at a later core reset
    // Traffic is held back from before the ATB reset to after the core
    // reset, so no bundle can send the restart in between.
    for (int step = 0; step < 4; step++) begin
      pause_traffic();
      atb_reset(8 + step);
      wait_cycles(20 + 9 * step);
      status_read(status);
      core_reset(core_reset_min);
      traffic_on = 1'b1;
      wait_cycles(250);
      status_read(status);
    end

    // Both resets, the ATB reset started from 12 cycles before the core
    // reset to 11 cycles after it
    for (int start = -12; start < 12; start++) begin
      if (start < 0) begin
        atb_reset_cycles = 8;
        wait_cycles(-start);
        core_reset_cycles = core_reset_min;
      end else begin
        core_reset_cycles = core_reset_min;
        wait_cycles(start);
        atb_reset_cycles = 8;
      end
      while (core_reset_cycles > 0 || atb_reset_cycles > 0)
        @(tick);
      wait_cycles(200);
      status_read(status);
    end
  endtask

  // --------------------------------------------------------------------------
  // align: clk_align at every phase, in and out of reset, with a backlog
  // --------------------------------------------------------------------------
  task automatic run_align();
    start_trace();
    core_program.mode           = PROGRAM_RANDOM;
    core_program.far_permille   = 200;
    core_program.burst_permille = 30;
    core_program.burst_length   = 2;
    core_program.idle_permille  = 400;
    core_program.need_restart   = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(400);

    // Out of reset, at every phase
    for (int round = 0; round < 3; round++) begin
      for (int load = 0; load < 4; load++) begin
        align(load);
        wait_cycles(60 + rng.below(80));
      end
    end

    // A second pulse during a hold of three edges
    align_load    = 3;
    align_request = 1'b1;
    while (align_request)
      @(tick);
    align_load    = -1;
    align_request = 1'b1;
    wait_cycles(200);

    // During a core reset alone and an ATB reset alone. The SYNC after each
    // reset never waits, so a burst behind it may now overflow the queue.
    allow_overflow(1'b1);
    core_reset_cycles = 60;
    wait_cycles(10);
    align(2);
    while (core_reset_cycles > 0)
      @(tick);
    wait_cycles(300);
    atb_reset_cycles = 16;
    wait_atb_cycles(3);
    align(3);
    while (atb_reset_cycles > 0)
      @(tick);
    wait_cycles(300);

    // Both resets: the phase loads at once
    for (int load = 0; load < 4; load++) begin
      core_reset_cycles = 48;
      atb_reset_cycles  = 10;
      wait_cycles(8);
      align(load);
      while (core_reset_cycles > 0 || atb_reset_cycles > 0)
        @(tick);
      wait_cycles(300);
    end
    ready_mode = READY_ALWAYS;
    wait_cycles(300);
  endtask

  // --------------------------------------------------------------------------
  // shadow: AHB reset after odd and even copies, access while tracing
  // --------------------------------------------------------------------------
  task automatic run_shadow();
    start_trace();
    core_program.mode         = PROGRAM_RANDOM;
    core_program.need_restart = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(300);

    // One copy since the AHB reset, then the reset
    ahb_reset(8);
    wait_cycles(300);
    check_all_registers();

    // Two copies, then the reset
    pause_traffic();
    set_trace(1'b1);
    reg_write(12'h008, 32'hF);
    commit_config();
    traffic_on = 1'b1;
    wait_cycles(300);
    ahb_reset(8);
    wait_cycles(300);

    // Three copies, then the reset
    pause_traffic();
    reg_write(12'h00C, 32'd512);
    reg_write(12'h008, 32'hB);
    set_trace(1'b1);
    commit_config();
    traffic_on = 1'b1;
    wait_cycles(300);
    ahb_reset(8);
    wait_cycles(200);

    // AHB reset in each of the first four hclk cycles of a copy, with the
    // acknowledge rising and then falling. COPY_BUSY reads 0 at once after
    // the release, and the first write waits for no copy.
    for (int offset = 0; offset < 8; offset++) begin
      reg_write(12'h014, 32'(70 + offset));
      if (offset >= 4)
        reg_write(12'h014, 32'(80 + offset));
      repeat (offset % 4) @(posedge hclk);
      ahb_reset(8);
      check_status(3'b100, 3'b000, "COPY_BUSY after an AHB reset during a copy");
      ahb_waits_max = 0;
      reg_write(12'h008, 32'hD);
      if (ahb_waits_max != 0)
        fail($sformatf("first write after an AHB reset during a copy held for %0d cycles", ahb_waits_max));
      reg_check(12'h014);
      wait_copy();
    end

    // Clear in flight at an AHB reset that starts one to four hclk cycles
    // after H0, with OVERFLOWED set by an ATB reset and then at 0: applied or
    // dropped, COPY_BUSY at 0 after the release, and a later clear applied
    for (int offset = 0; offset < 5; offset++) begin
      restart_trace();
      if (offset < 4) begin
        atb_reset(8);
        wait_cycles(300);
        expect_overflowed(1'b1, "ATB reset ahead of a clear and an AHB reset");
      end
      reg_write(12'h004, 32'h0000_0002);
      repeat (offset % 4)
        @(posedge hclk);
      ahb_reset(8);
      check_status(3'b100, 3'b000, "COPY_BUSY after an AHB reset during a clear");
      restart_trace();
      wait_cycles(200);
      clear_and_expect(0, "clear after an AHB reset that met a clear");
    end

    // Clear in flight at core and AHB resets together: reads 0
    atb_reset(8);
    wait_cycles(300);
    reg_write(12'h004, 32'h0000_0002);
    core_reset_cycles = 32;
    ahb_reset(8);
    while (core_reset_cycles > 0 || !core_rst_n)
      @(tick);
    wait_cycles(4);
    expect_overflowed(1'b0, "core and AHB resets during a clear");
    restart_trace();
    wait_cycles(200);

    // Reads and writes while tracing
    pause_traffic();
    set_trace(1'b1);
    commit_config();
    traffic_on = 1'b1;
    for (int i = 0; i < 12; i++) begin
      case (rng.below(4))
        0: reg_write(12'h00C, 32'(150 + rng.below(2000)));
        1: reg_write(12'h014, 32'(rng.below(100)));
        2: begin
          reg_write(12'h010, 32'(rng.below(128)));
          wait_copy();
          wait_cycles(40);
          alternate_atb_id = -1;
        end
        default: set_comparator(12 % ADDR_COMPARATORS, rng.next64(), rng.next64(), 1'b0, rng.below(2));
      endcase
      reg_check(12'h00C);
      reg_check(12'h118 + 12'(32 * rng.below(ADDR_COMPARATORS)) - 12'h18);
      reg_check(12'h000);
    end

    // Back-to-back writes wait for the copy in flight
    ahb_waits_max = 0;
    reg_write(12'h014, 32'd64);
    reg_write(12'h014, 32'd65);
    reg_write(12'h014, 32'd64);
    reg_check(12'h014);
    wait_cycles(300);
  endtask

  // --------------------------------------------------------------------------
  // random: every mechanism at random
  // --------------------------------------------------------------------------
  task automatic run_random();
    start_trace();
    allow_overflow(1'b1);
    core_program.mode         = PROGRAM_RANDOM;
    core_program.need_restart = 1'b1;
    traffic_on = 1'b1;
    for (int step = 0; step < 40; step++) begin
      case (rng.below(12))
        0: core_reset(32 + rng.below(20));
        1: atb_reset(8 + rng.below(4));
        2: begin
          ahb_reset(8 + rng.below(4));
          restart_trace();
        end
        3: align(rng.below(4));
        4: syncreq_request = 1'b1;
        5: afvalid_request = 1'b1;
        6: begin
          ready_mode     = ready_mode_t'(rng.below(4));
          ready_permille = rng.range(100, 900);
          ready_pattern  = 16'(rng.next64());
        end
        7: begin
          core_program.far_permille       = rng.below(800);
          core_program.branch_permille    = rng.below(400);
          core_program.exception_permille = rng.below(200);
          core_program.context_permille   = rng.below(200);
          core_program.idle_permille      = rng.below(600);
          core_program.burst_permille     = rng.below(60);
          core_program.isa_permille       = rng.below(1000);
        end
        8: begin
          reg_write(12'h00C, 32'(rng.below(3) == 0 ? 0 : 60 + rng.below(1000)));
          reg_write(12'h014, 32'(rng.below(80)));
        end
        9: begin
          pause_traffic();
          core_program.region_size = 64'h800;
          for (int n = 0; n < 3; n++) begin
            bit [63:0] low = core_program.region_low + rng.below(2048);
            set_comparator(rng.below(ADDR_COMPARATORS), low, low + rng.below(512),
                           rng.below(2), rng.below(2));
          end
          reg_write(12'h008, 32'(rng.range(1, 15)));
          commit_config();
          traffic_on = 1'b1;
        end
        10: begin
          pause_traffic();
          scripted.push_back(core_program.error_bundle());
          traffic_on = 1'b1;
        end
        default: reg_check(rng.chance(500) ? 12'h00C : 12'h018);
      endcase
      wait_cycles(100 + rng.below(300));
    end
    ready_mode = READY_ALWAYS;
    wait_cycles(300);
  endtask

  // --------------------------------------------------------------------------
  // bus_error: STATUS.BUS_ERROR set, held and cleared, ID.REVISION
  // --------------------------------------------------------------------------
  // STATUS with one more word address bit set
  localparam bit [11:0] STATUS_ALIASES [7] = '{12'h024, 12'h044, 12'h084, 12'h104, 12'h204,
                                               12'h404, 12'h804};
  localparam bit [11:0] ERROR_ADDRESSES [7] = '{12'h000, 12'h004, 12'h018, 12'h01C, 12'h100,
                                                12'hFFC, 12'h007};

  // Global registers, two comparators and unused words read, each followed
  // by STATUS. ID is judged in its own case.
  task automatic read_around_status();
    bit [31:0] value;
    bit [31:0] expected;
    bit [11:0] addresses [$] = '{12'h000, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
                                 12'h0FC, 12'hFFC};
    for (int field = 0; field < 5; field++) begin
      addresses.push_back(12'h100 + 12'(4 * field));
      addresses.push_back(12'h100 + 12'(32 * (ADDR_COMPARATORS - 1) + 4 * field));
    end
    addresses.push_back(12'h100 + 12'(32 * ADDR_COMPARATORS));
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      expected = register_value(addresses[i]) & register_mask(addresses[i]);
      if (addresses[i] != 12'h018)
        bus_error_check(value == expected, $sformatf("register %h reads %h, expected %h", addresses[i],
                                                     value, expected));
      bus_error_read(value);
    end
  endtask

  // Registers written with bit 3 at 0, comparators left disabled
  task automatic write_bit3_low();
    bit [31:0] value;
    reg_write(12'h000, 32'h0000_0000);
    reg_write(12'h008, 32'h0000_0007);
    reg_write(12'h00C, 32'd1024);
    reg_write(12'h010, 32'h0000_0010);
    reg_write(12'h014, 32'd64);
    for (int field = 0; field < 4; field++) begin
      reg_write(12'h100 + 12'(4 * field), 32'h5555_5555 ^ 32'(field));
      reg_write(12'h100 + 12'(32 * (ADDR_COMPARATORS - 1) + 4 * field), 32'hA5A5_A5A5 ^ 32'(field));
    end
    reg_write(12'h110, 32'h0000_0002);
    reg_write(12'h100 + 12'(32 * (ADDR_COMPARATORS - 1) + 16), 32'h0000_0002);
    foreach (STATUS_ALIASES[i])
      if (STATUS_ALIASES[i] >= 12'h100 && STATUS_ALIASES[i] < 12'h100 + 12'(32 * ADDR_COMPARATORS))
        reg_write(STATUS_ALIASES[i], 32'h0000_0000);
    bus_error_read(value);
  endtask

  task automatic run_bus_error();
    bit [31:0] value;
    realtime   released;
    int        busy_seen [2];

    restart_trace();
    wait_cycles(200);

    // Set, then an AHB reset alone in mid-traffic, and a read in the first
    // cycle after its release
    case_begin("reset_clears");
    bus_error_raise(1'b0, 12'h008, 3'd0);
    bus_error_read(value);
    bus_error_check(traffic_on && mirror_ctrl[0], "no trace ahead of the AHB reset");
    bus_error_ahb_reset();
    released = $realtime;
    bus_error_read(value);
    bus_error_check(address_time > released + hclk_period && address_time < released + 2 * hclk_period,
                    "STATUS read not in the first cycle after the release");
    case_end(1, 1);

    // Set by a non-word read with no write since the AHB reset, and read in
    // the data phase right after the response
    case_begin("set_by_read");
    expect_no_write("the non-word read");
    pipeline.delete();
    pipeline.push_back(transfer(1'b0, 12'h000, 3'd0));
    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
    ahb_pipeline();
    bus_error_read(value);
    case_end(2, 0);

    // Set by a non-word write with no write since the AHB reset. Bit 3 of
    // its data is 1, and it clears nothing.
    case_begin("set_by_write");
    bus_error_ahb_reset();
    bus_error_read(value);
    expect_no_write("the non-word write");
    pipeline.delete();
    pipeline.push_back(transfer(1'b1, 12'h004, 3'd1, 32'hFFFF_FFFF));
    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
    ahb_pipeline();
    bus_error_read(value);
    case_end(2, 1);

    // A non-word write in the first cycle after the release of an AHB reset
    case_begin("first_cycle");
    bus_error_ahb_reset();
    released = $realtime;
    expect_no_write("the first-cycle access");
    bus_error_raise(1'b1, 12'h00C, 3'd3);
    bus_error_check(address_time > released + hclk_period && address_time < released + 2 * hclk_period,
                    "non-word write not in the first cycle after the release");
    bus_error_read(value);
    case_end(1, 0);

    // Every size other than a word, read and write, each after a clear and
    // read in the data phase right after its response
    case_begin("every_size");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      for (int write = 0; write < 2; write++) begin
        bus_error_clear();
        bus_error_read(value);
        pipeline.delete();
        pipeline.push_back(transfer(write[0], ERROR_ADDRESSES[(2 * size + write) % 7], 3'(size),
                                    32'hFFFF_FFFF));
        pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
        ahb_pipeline();
      end
    end
    case_end(14, 14);

    // Held at 1 across writes of other registers with bit 3 at 1, and of the
    // word addresses that differ from STATUS in one higher bit. The other
    // registers then hold 0 in bit 3 and are read with the bit at 1, and
    // read and written again with it at 0.
    case_begin("held_accesses");
    pause_traffic();
    bus_error_raise(1'b0, 12'h018, 3'd1);
    bus_error_read(value);
    reg_write(12'h000, 32'h0000_0008);
    bus_error_read(value);
    reg_write(12'h008, 32'h0000_000F);
    bus_error_read(value);
    reg_write(12'h00C, 32'h0000_0408);
    bus_error_read(value);
    reg_write(12'h010, 32'h0000_0018);
    bus_error_read(value);
    reg_write(12'h014, 32'h0000_0048);
    bus_error_read(value);
    reg_write(12'h018, 32'hFFFF_FFFF);
    bus_error_read(value);
    reg_write(12'h01C, 32'hFFFF_FFFF);
    bus_error_read(value);
    reg_write(12'h0FC, 32'hFFFF_FFFF);
    bus_error_read(value);
    reg_write(12'h110, 32'h0000_0008);
    bus_error_read(value);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    bus_error_read(value);
    foreach (STATUS_ALIASES[i]) begin
      reg_write(STATUS_ALIASES[i], 32'hFFFF_FFFF);
      bus_error_read(value);
    end
    for (int pass = 0; pass < 2; pass++) begin
      write_bit3_low();
      read_around_status();
      bus_error_clear();
    end
    reg_write(12'h008, 32'h0000_000F);
    reg_write(12'h110, 32'h0000_0000);
    reg_write(12'h100 + 12'(32 * (ADDR_COMPARATORS - 1) + 16), 32'h0000_0000);
    commit_config();
    case_end(38, 21);

    // Held across shadow copies: read right after a write with COPY_BUSY at
    // 1, then until COPY_BUSY reads 0
    case_begin("held_copies");
    bus_error_raise(1'b1, 12'h018, 3'd6);
    busy_seen = '{0, 0};
    for (int i = 0; i < 4; i++) begin
      pipeline.delete();
      pipeline.push_back(transfer(1'b1, 12'h014, 3'd2, 32'd64));
      pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
      ahb_pipeline();
      busy_seen[last_status[2]]++;
      for (int k = 0; k < 4 && last_status[2]; k++) begin
        bus_error_read(value);
        busy_seen[value[2]]++;
      end
    end
    bus_error_check(busy_seen[0] > 0 && busy_seen[1] > 0,
                    $sformatf("COPY_BUSY read 0 %0d times and 1 %0d times", busy_seen[0], busy_seen[1]));
    case_end(8, 0);

    // STATUS writes with bit 3 at 0 leave it, with the other bits at 1 or 0
    case_begin("write_zero_keeps");
    bus_error_raise(1'b1, 12'h004, 3'd0);
    reg_write(12'h004, 32'hFFFF_FFF7);
    bus_error_read(value);
    reg_write(12'h004, 32'h0000_0000);
    bus_error_read(value);
    reg_write(12'h006, 32'hFFFF_FFF7);
    bus_error_read(value);
    reg_write(12'h007, 32'h0000_0007);
    bus_error_read(value);
    case_end(4, 0);

    // Cleared by a STATUS write with bit 3 at 1 and read in the next access,
    // also at the other byte addresses of STATUS and with every bit at 1.
    // The clear starts a copy, as every write does.
    case_begin("clear");
    bus_error_raise(1'b0, 12'h004, 3'd1);
    bus_error_read(value);
    bus_error_clear();
    bus_error_read(value);
    bus_error_read(value);
    bus_error_raise(1'b1, 12'h014, 3'd0);
    reg_write(12'h007, 32'h0000_0008);
    bus_error_read(value);
    bus_error_raise(1'b0, 12'hFFC, 3'd7);
    reg_write(12'h005, 32'hFFFF_FFFF);
    bus_error_read(value);
    bus_error_raise(1'b0, 12'h004, 3'd4);
    wait_copy();
    pipeline.delete();
    pipeline.push_back(transfer(1'b1, 12'h004, 3'd2, 32'h0000_0008));
    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
    ahb_pipeline();
    bus_error_check(last_status[2], "COPY_BUSY read 0 right after a STATUS write");
    case_end(2, 5);

    // A clear behind a copy in flight waits while COPY_BUSY is 1. The bit
    // reads 1 up to the clear and 0 in the next access.
    case_begin("clear_behind_copy");
    for (int order = 0; order < 2; order++) begin
      bus_error_raise(1'b0, 12'h004, 3'd0);
      wait_copy();
      pipeline.delete();
      pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
      pipeline.push_back(transfer(1'b1, 12'h014, 3'd2, 32'd64));
      if (order == 1)
        pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
      pipeline.push_back(transfer(1'b1, 12'h004, 3'd2, 32'h0000_0008));
      pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
      ahb_pipeline();
      bus_error_check(pipeline[order + 2].waits > 0,
                      $sformatf("clear without a wait state behind a copy, order %0d", order));
    end
    case_end(3, 2);

    // Back-to-back ERROR responses, then an ERROR with a clear right behind it
    case_begin("back_to_back");
    bus_error_clear();
    bus_error_read(value);
    pipeline.delete();
    pipeline.push_back(transfer(1'b0, 12'h004, 3'd0));
    pipeline.push_back(transfer(1'b1, 12'h004, 3'd1, 32'hFFFF_FFFF));
    pipeline.push_back(transfer(1'b0, 12'h01C, 3'd3));
    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
    ahb_pipeline();
    pipeline.delete();
    pipeline.push_back(transfer(1'b1, 12'h000, 3'd0, 32'hFFFF_FFFF));
    pipeline.push_back(transfer(1'b1, 12'h004, 3'd2, 32'h0000_0008));
    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
    ahb_pipeline();
    case_end(1, 2);

    // A clear and then an ERROR, right behind it and one read later
    case_begin("clear_then_error");
    bus_error_raise(1'b0, 12'h00C, 3'd1);
    bus_error_read(value);
    pipeline.delete();
    pipeline.push_back(transfer(1'b1, 12'h004, 3'd2, 32'h0000_0008));
    pipeline.push_back(transfer(1'b0, 12'h008, 3'd0));
    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
    ahb_pipeline();
    pipeline.delete();
    pipeline.push_back(transfer(1'b1, 12'h004, 3'd2, 32'h0000_0008));
    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
    pipeline.push_back(transfer(1'b1, 12'h014, 3'd5, 32'hFFFF_FFFF));
    pipeline.push_back(transfer(1'b0, 12'h004, 3'd2));
    ahb_pipeline();
    case_end(3, 1);

    // IDLE, BUSY and unselected transfers neither clear nor set it
    case_begin("not_taken");
    bus_error_raise(1'b1, 12'h004, 3'd0);
    bus_error_read(value);
    transfers_not_taken(1'b1);
    bus_error_read(value);
    bus_error_clear();
    bus_error_read(value);
    transfers_not_taken(1'b0);
    bus_error_read(value);
    case_end(2, 2);

    // Core and ATB resets leave it, each alone with a read inside it and
    // after it, and both together
    restart_trace();
    wait_cycles(200);
    case_begin("core_reset_keeps");
    bus_error_raise(1'b0, 12'h010, 3'd1);
    bus_error_read(value);
    core_reset_cycles = 64;
    wait_cycles(2);
    bus_error_read(value);
    bus_error_check(!core_rst_n, "STATUS read not inside the core reset");
    while (core_reset_cycles > 0 || !core_rst_n)
      @(tick);
    wait_cycles(8);
    bus_error_read(value);
    case_end(3, 0);

    case_begin("atb_reset_keeps");
    wait_cycles(200);
    atb_reset_cycles = 16;
    wait_atb_cycles(2);
    bus_error_read(value);
    bus_error_check(!atb_rst_n, "STATUS read not inside the ATB reset");
    while (atb_reset_cycles > 0 || !atb_rst_n)
      @(tick);
    wait_cycles(8);
    bus_error_read(value);
    case_end(2, 0);

    case_begin("core_atb_reset_keeps");
    wait_cycles(200);
    core_reset_cycles = 32;
    atb_reset_cycles  = 8;
    while (core_reset_cycles > 0 || atb_reset_cycles > 0 || !core_rst_n || !atb_rst_n)
      @(tick);
    wait_cycles(8);
    bus_error_read(value);
    case_end(1, 0);

    // ID reads the revision and the number of comparators, and 0 elsewhere,
    // with the bit at 1 and at 0
    case_begin("id");
    for (int pass = 0; pass < 2; pass++) begin
      reg_read(12'h018, value);
      bus_error_check(value == (32'(ID_REVISION) << 8 | 32'(ADDR_COMPARATORS)),
                      $sformatf("ID reads %h, expected revision %0d and %0d comparators", value,
                                ID_REVISION, ADDR_COMPARATORS), "id");
      bus_error_read(value);
      bus_error_clear();
    end
    case_end(1, 1);
    wait_cycles(200);
  endtask

  initial begin
    #2ps;
    $display("run %s seed %0d period %0t", test_name, seed, period);
    power_on();
    case (test_name)
      "workload":      run_workload();
      "trickle":       run_trickle();
      "sync":          run_sync();
      "overflow":      run_overflow();
      "errors": begin
        run_errors();
        run_bus_error();
      end
      "bus_error":     run_bus_error();
      "filter":        run_filter();
      "resets":        run_resets();
      "reset_lengths": run_reset_lengths();
      "reset_order":   run_reset_order();
      "align":         run_align();
      "shadow":        run_shadow();
      "random":        run_random();
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
