// ============================================================================
// joigny_te_trace_off_tb.sv : Flush, idle time-out and ATB reset with trace off
// ============================================================================

module joigny_te_trace_off_tb;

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
  localparam int PARTIAL_BYTES    = 5;
  localparam int IDLE_LIMIT       = 100;
  localparam int CORE_RESET_MIN   = 32;
  localparam int ATB_RESET_MIN    = 8;
  localparam int TRACE_OFF_CYCLES = 120;
  localparam int FLUSH_LIMIT      = 400;

  localparam bit [11:0] ADDR_CTRL         = 12'h000;
  localparam bit [11:0] ADDR_STATUS       = 12'h004;
  localparam bit [11:0] ADDR_SYNC_PERIOD  = 12'h00C;
  localparam bit [11:0] ADDR_IDLE_TIMEOUT = 12'h014;

  typedef enum int { ACTION_FLUSH, ACTION_TIMEOUT, ACTION_ATB_RESET } action_t;

  int           seed = 1;
  bit           verbose;
  real          period_ns   = 0.5333;
  int           core_high_ps;
  int           core_low_ps;
  realtime      period;
  realtime      hclk_period = 5015ps;
  te_random     rng;
  te_program    core_program;
  te_scoreboard sb;

  initial begin
    int period_ps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose      = $test$plusargs("verbose");
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps  = period_ps - core_high_ps;
    period       = period_ps * 1ps;
    rng          = new(longint'(seed) * 1000 + 9);
    core_program = new(rng);
    sb           = new(period);
    sb.verbose     = verbose;
    sb.hclk_period = hclk_period;
    te_sram_monitor_pkg::record_reads = 1'b1;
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

  // hclk runs 0.3% slow, so that its edges drift across the core_clk cycle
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

  retire_t      scripted [$];
  int           core_reset_cycles = 1000;
  int           atb_reset_cycles  = 1000;
  bit           align_request = '0;
  bit           afvalid_request = '0;
  bit           flush_on_release = '0;

  bit           atb_ready_driven = '0;
  bit           atb_rst_history [2] = '{default: 1'b0};
  bit [63:0]    ts_driven = '0;
  bit           ts_pending = '0;

  bit           phase_known = '0;
  bit [1:0]     phase_prev = '0;
  bit           atb_edge = '0;
  longint       atb_cycle = '0;

  logic         sampled_valid = '0;
  logic [127:0] sampled_data = '0;
  logic [3:0]   sampled_bytes = '0;
  logic [6:0]   sampled_id = '0;
  logic         sampled_afready = '0;

  // Received stream and byte counts since the last FIFO clear
  bit [7:0]     stream [$];
  longint       written_base = '0;
  longint       received_base = '0;
  longint       writes_before_rise = '0;
  longint       beats = '0;
  longint       bad_bytes_beats = '0;
  longint       last_beat_cycle = '0;
  bit           waiting_valid = '0;
  logic [127:0] waiting_data = '0;

  // Flush
  bit           afvalid_active = '0;
  bit           flush_started = '0;
  longint       flush_writes = '0;
  longint       flush_start_cycle = '0;
  longint       flush_reached = -1;
  longint       afready_cycle = -1;

  // Resets
  te_trace_bundle atb_marker = null;
  realtime      core_reset_start = 0.0;
  realtime      core_release_time = 0.0;
  realtime      atb_first_low = 0.0;

  function void fail(string text);
    sb.error(text);
  endfunction

  function automatic longint written();
    return te_sram_monitor_pkg::byte_writes - written_base;
  endfunction

  function automatic longint received();
    return longint'(stream.size()) - received_base;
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

  // No clk_align pulse follows power-on, so the phase steps by one on every
  // edge and atb_clk rises on the edges that load phase 0.
  function automatic void check_phase();
    atb_edge = 1'b0;
    if (!phase_known) begin
      if (clk_align) begin
        if (clk_phase !== 2'd0)
          fail($sformatf("clk_phase %b after clk_align in reset", clk_phase));
        phase_known = 1'b1;
        phase_prev  = 2'd0;
        atb_edge    = 1'b1;
      end
      return;
    end
    if (clk_phase !== 2'(phase_prev + 2'd1))
      fail($sformatf("clk_phase %b after %0d", clk_phase, phase_prev));
    atb_edge   = clk_phase === 2'd0;
    phase_prev = clk_phase;
  endfunction

  // --------------------------------------------------------------------------
  // ATB slave, timestamp and flush, once per atb_clk cycle
  // --------------------------------------------------------------------------
  function automatic void atb_cycle_end();
    bit beat;

    atb_cycle++;
    if (!atb_rst_n)
      sb.status_atb_low(last_rise, core_rst_n);
    if (ts_pending)
      sb.ts_sampled(ts_driven, last_rise);

    // Beat held until taken
    if (waiting_valid && atb_rst_n && !atb_rst_history[1]
        && (sampled_valid !== 1'b1 || sampled_data !== waiting_data))
      fail("atb_valid or atb_data changed before atb_ready");
    if (atb_rst_history[0] && atb_rst_history[1]
        && (sampled_valid !== 1'b0 || sampled_afready !== 1'b0))
      fail($sformatf("atb_valid %b atb_afready %b during ATB reset", sampled_valid, sampled_afready));

    // Beat
    beat = sampled_valid === 1'b1 && atb_ready_driven;
    waiting_valid = sampled_valid === 1'b1 && !atb_ready_driven && atb_rst_n;
    waiting_data  = sampled_data;
    if (beat) begin
      if ($isunknown(sampled_data))
        fail("atb_data unknown in a beat");
      if (sampled_bytes !== 4'd15) begin
        bad_bytes_beats++;
        fail($sformatf("atb_bytes %0d", sampled_bytes));
      end
      if (sampled_id !== ATB_ID_RESET)
        fail($sformatf("atb_id %h, expected %h", sampled_id, ATB_ID_RESET));
      if (verbose)
        $display("%0t beat %h", $realtime, sampled_data);
      for (int k = 0; k < 16; k++)
        stream.push_back(sampled_data[8*k +: 8]);
      sb.beat(sampled_data);
      beats++;
      last_beat_cycle = atb_cycle;
    end

    // Flush
    // A flush starts at the first edge that samples atb_afvalid high with
    // atb_rst_n high at it and at the edge before, and covers the bytes
    // written before that edge. X is the edge of the beat with the last
    // covered byte, or the start edge when that beat left earlier.
    if (afvalid_active && !flush_started && !atb_rst_history[0] && !atb_rst_history[1]) begin
      flush_started     = 1'b1;
      flush_writes      = writes_before_rise - written_base;
      flush_start_cycle = atb_cycle;
    end
    if (flush_started && flush_reached < 0 && received() >= flush_writes)
      flush_reached = atb_cycle;
    if (sampled_afready === 1'b1 && !atb_rst_history[1]) begin
      if (!atb_afvalid)
        fail("atb_afready without atb_afvalid");
      else
        afready_cycle = atb_cycle;
      atb_afvalid    = 1'b0;
      afvalid_active = 1'b0;
    end

    // ATB reset
    if (atb_reset_cycles > 0) begin
      if (atb_rst_n) begin
        if (verbose)
          $display("%0t ATB reset", $realtime);
        atb_marker = sb.model.atb_reset(last_rise + 4 * period);
        sb.decoder.lose_sync("ATB reset");
        sb.restart_from = -1;
        atb_afvalid     = 1'b0;
        afvalid_active  = 1'b0;
        atb_first_low   = last_rise + 4 * period;
      end
      atb_rst_n = 1'b0;
      atb_reset_cycles--;
    end else begin
      // The FIFO drops every word written before the release, and an ATB
      // reset that ends after the core reset owes an overflow restart
      if (!atb_rst_n) begin
        written_base      = te_sram_monitor_pkg::byte_writes;
        received_base     = stream.size();
        if (atb_marker != null)
          atb_marker.requires_overflow = core_rst_n && core_release_time < last_rise;
      end
      atb_rst_n = 1'b1;
    end
    atb_rst_history[1] = atb_rst_history[0];
    atb_rst_history[0] = !atb_rst_n;

    atb_ready        = atb_rst_n;
    atb_ready_driven = atb_ready;

    if (afvalid_request && atb_rst_n && !afvalid_active) begin
      atb_afvalid     = 1'b1;
      afvalid_active  = 1'b1;
      afvalid_request = 1'b0;
      flush_started   = 1'b0;
      flush_reached   = -1;
      afready_cycle   = -1;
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
    bit      was_in_reset = !core_rst_n;
    bit      release_cycle;
    retire_t r;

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
    release_cycle = core_rst_n && was_in_reset;
    if (release_cycle) begin
      core_release_time = capture;
      sb.status_core_reset(core_reset_start, capture);
      if (atb_rst_n)
        sb.restart_from = received_base + written();
      if (flush_on_release) begin
        afvalid_request  = 1'b1;
        flush_on_release = 1'b0;
      end
    end

    clk_align = 1'b0;
    if (align_request && !phase_known) begin
      clk_align     = 1'b1;
      align_request = 1'b0;
    end

    if (!core_rst_n || release_cycle || scripted.size() == 0)
      r = core_program.idle_bundle();
    else
      r = scripted.pop_front();
    rt = r;
    if (core_rst_n && !release_cycle)
      void'(sb.model.step(r, capture));
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  int unsigned mirror_ctrl         = 0;
  int unsigned mirror_sync_period  = SYNC_PERIOD_RESET;
  int unsigned mirror_idle_timeout = IDLE_TIMEOUT_RESET;
  realtime     address_time;
  realtime     written_time;

  function te_config_t mirror_config();
    te_config_t value;
    value = '0;
    value.trace_en     = mirror_ctrl[0];
    value.el_filter    = EL_FILTER_RESET;
    value.sync_period  = 16'(mirror_sync_period);
    value.atb_id       = ATB_ID_RESET;
    value.idle_timeout = 16'(mirror_idle_timeout);
    return value;
  endfunction

  // One word transfer with an idle cycle after it. With at_once set the
  // caller is at a falling edge of hclk and the address phase starts there.
  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit at_once = 1'b0);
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
        fail("ahb_readyout low for 64 cycles in an address phase");
        break;
      end
    end
    address_time = $realtime;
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
        fail("ahb_readyout low for 64 cycles in a data phase");
        break;
      end
    end
    rdata        = ahb_rdata;
    written_time = $realtime;
    if (ahb_resp !== 1'b0)
      fail($sformatf("ERROR response to a %s of %h", write ? "write" : "read", address));
    if (!write && waits != 0)
      fail($sformatf("read of %h held for %0d cycles", address, waits));
    if (write && waits > 4)
      fail($sformatf("write of %h held for %0d cycles", address, waits));

    // STATUS reads and clears for the overflow status check
    if (address == ADDR_STATUS) begin
      if (!write)
        sb.status_read(address_time, rdata[2:0]);
      else if (wdata[1])
        sb.status_clear(written_time);
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    ahb_access(1'b1, address, value, rdata);
    case (address)
      ADDR_CTRL:         mirror_ctrl         = value & 32'h1;
      ADDR_SYNC_PERIOD:  mirror_sync_period  = value & 32'hFFFF;
      ADDR_IDLE_TIMEOUT: mirror_idle_timeout = value & 32'hFFFF;
      default: ;
    endcase
    if (address == ADDR_SYNC_PERIOD)
      sb.sync_period_written(value & 32'hFFFF, $realtime);
  endtask

  task automatic status_read(output bit [2:0] status);
    bit [31:0] value;
    ahb_access(1'b0, ADDR_STATUS, 32'h0, value);
    status = value[2:0];
  endtask

  // STATUS until COPY_BUSY reads 0
  task automatic wait_copy(output bit [2:0] status);
    for (int i = 0; i < 3; i++) begin
      status_read(status);
      if (!status[2])
        break;
      if (i == 2)
        fail("STATUS.COPY_BUSY still set at the third read after a write");
    end
  endtask

  task automatic commit_config();
    bit [2:0] status;
    wait_copy(status);
    sb.model.set_config(mirror_config());
    wait_cycles(16);
  endtask

  task automatic set_trace(bit enable);
    wait_cycles(24);
    reg_write(ADDR_CTRL, {31'h0, enable});
    commit_config();
  endtask

  // Read, write with bit 1 at 0, or clear of STATUS from this falling edge of hclk
  task automatic status_access(int kind, output bit [2:0] status);
    bit [31:0] value;
    case (kind)
      0:       ahb_access(1'b0, ADDR_STATUS, 32'h0, value, 1'b1);
      1:       ahb_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFD, value, 1'b1);
      default: ahb_access(1'b1, ADDR_STATUS, 32'h0000_0002, value, 1'b1);
    endcase
    status = value[2:0];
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

  task automatic hclk_edge_after(realtime after);
    do
      @(negedge hclk);
    while ($realtime + hclk_period / 2 <= after);
  endtask

  task automatic wait_scripted();
    while (scripted.size() > 0)
      @(tick);
  endtask

  // Flush from the next atb_clk cycle, or one already requested
  task automatic wait_flush();
    longint start = atb_cycle;
    while ((afvalid_request || afvalid_active) && atb_cycle - start < FLUSH_LIMIT)
      @(tick);
    if (afvalid_request || afvalid_active) begin
      fail($sformatf("no atb_afready within %0d atb_clk cycles of atb_afvalid", FLUSH_LIMIT));
      afvalid_request = 1'b0;
      afvalid_active  = 1'b0;
      atb_afvalid     = 1'b0;
    end
  endtask

  task automatic flush();
    afvalid_request = 1'b1;
    wait_flush();
  endtask

  // Waits until no beat has left for a number of atb_clk cycles
  task automatic drain(int quiet_cycles);
    longint last_beats = beats;
    int     quiet = 0;
    for (int i = 0; i < 20000 && quiet < quiet_cycles; i++) begin
      wait_atb_cycles(1);
      quiet = (beats == last_beats) ? quiet + 1 : 0;
      last_beats = beats;
    end
  endtask

  // ==========================================================================
  // Bundles
  // ==========================================================================
  // One lane in sequence: a BLOCK of three bytes
  function automatic retire_t single_lane_bundle();
    retire_t r;
    r = core_program.full_sequential();
    r.valid = 8'h01;
    core_program.advance(r, 1);
    return r;
  endfunction

  // Restart bundle of one lane with no branch, so its bytes are the RESTART
  // slot and a 3-byte BLOCK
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

  // Text of the RESTART slot that starts at a stream byte
  function automatic string restart_slot(longint first, output bit align, output bit overflow,
                                         output bit sync);
    longint index = received_base + first;
    align    = 1'b0;
    overflow = 1'b0;
    sync     = 1'b0;
    if (index + ALIGN_BYTES + 2 > stream.size())
      return "restart not received";
    align = stream[index + ALIGN_ZEROS] == HDR_ALIGN_END;
    for (int i = 0; i < ALIGN_ZEROS; i++)
      if (stream[index + i] != 8'h00)
        align = 1'b0;
    overflow = align && stream[index + ALIGN_BYTES] == HDR_OVERFLOW;
    sync     = align && stream[index + ALIGN_BYTES + overflow] == HDR_SYNC;
    if (!align)
      return $sformatf("restart at byte %0d of a word starts %02x, not ALIGN", first % 16,
                       stream[index]);
    return $sformatf("restart at byte %0d of a word: ALIGN%s%s", first % 16,
                     overflow ? " OVERFLOW" : "", sync ? " SYNC" : " without SYNC");
  endfunction

  // ==========================================================================
  // Case steps
  // ==========================================================================
  int    case_errors;
  string case_seen;

  function void check(bit ok, string text);
    if (!ok) begin
      case_errors++;
      fail(text);
    end
  endfunction

  function void note(string text);
    case_seen = (case_seen == "") ? text : {case_seen, ", ", text};
  endfunction

  // Trace on, then the restart and BLOCKs of three bytes up to a partial word
  // of PARTIAL_BYTES. 11 is the inverse of 3 modulo 16 (33 = 2 x 16 + 1), so
  // the count of BLOCKs is the offset step times 11.
  task automatic trace_on_partial();
    longint start;
    int     offset;
    int     blocks;
    bit     align;
    bit     overflow;
    bit     sync;
    string  text;

    check(written() % 16 == 0 && received() == written(),
          $sformatf("%0d bytes written and %0d received ahead of trace on", written(), received()));
    start = written();
    set_trace(1'b1);
    core_program.isa = 1'b0;
    scripted.push_back(restart_single());
    wait_scripted();
    wait_cycles(40);
    offset = int'(written() % 16);
    blocks = (((PARTIAL_BYTES - offset) % 16 + 16) % 16 * 11) % 16;
    for (int i = 0; i < blocks; i++) begin
      scripted.push_back(single_lane_bundle());
      scripted.push_back(core_program.idle_bundle());
    end
    wait_scripted();
    wait_cycles(40);
    wait_atb_cycles(16);
    check(written() % 16 == PARTIAL_BYTES,
          $sformatf("write pointer at byte %0d after %0d BLOCKs, expected %0d", written() % 16,
                    blocks, PARTIAL_BYTES));
    check(received() == written() - PARTIAL_BYTES,
          $sformatf("%0d bytes received of %0d written with a partial word", received(), written()));

    text = restart_slot(start, align, overflow, sync);
    check(align && sync && !overflow && start % 16 == 0,
          $sformatf("trace on: %s, expected ALIGN SYNC at byte 0", text));
    note($sformatf("trace on %s", text));
  endtask

  // Trace off with the partial word pending, bundles that must not be
  // traced, and a wait well past the copy
  task automatic trace_off_wait();
    longint start_bytes = written();
    set_trace(1'b0);
    for (int i = 0; i < 8; i++) begin
      scripted.push_back(single_lane_bundle());
      repeat (3)
        scripted.push_back(core_program.idle_bundle());
    end
    wait_scripted();
    wait_cycles(TRACE_OFF_CYCLES);
    check(written() == start_bytes,
          $sformatf("%0d bytes written with trace off", written() - start_bytes));
    check(received() == written() - PARTIAL_BYTES,
          $sformatf("partial word left before its close: %0d of %0d bytes received",
                    received(), written()));
    note($sformatf("trace off: %0d bytes pending in a partial word", written() - received()));
  endtask

  // Core reset of minimum length with trace off, and a STATUS access in the
  // first hclk cycle after its release. The reset closes the partial word at
  // offset o with ALIGN across the word end and 19 - o PAD.
  task automatic core_reset_with_access(int kind, bit flush_after);
    longint   start_bytes = written();
    longint   word;
    realtime  release_edge;
    bit [2:0] status;
    bit       close_ok;
    string    kinds [3] = '{"read", "write with bit 1 at 0", "clear"};

    core_reset_cycles = CORE_RESET_MIN;
    while (core_reset_cycles > 8)
      @(tick);
    release_edge = $realtime + (core_reset_cycles + 1.5) * period;
    flush_on_release = flush_after;
    hclk_edge_after(release_edge);
    status_access(kind, status);
    if (kind == 0)
      check(!status[1], "OVERFLOWED read 1 in the first hclk cycle after a core reset");
    note($sformatf("STATUS %s in the first hclk cycle after the core reset: OKAY%s", kinds[kind],
                   kind == 0 ? $sformatf(", OVERFLOWED %0d", status[1]) : ""));
    if (flush_after)
      wait_flush();
    wait_cycles(60);
    drain(8);

    word = received_base + start_bytes - PARTIAL_BYTES;
    close_ok = written() - start_bytes == ALIGN_BYTES + 19 - PARTIAL_BYTES && received() == written()
               && stream.size() >= word + 32;
    for (int i = PARTIAL_BYTES; i < 32 && close_ok; i++) begin
      bit [7:0] expected = (i < PARTIAL_BYTES + ALIGN_ZEROS) ? 8'h00
                         : (i == PARTIAL_BYTES + ALIGN_ZEROS) ? HDR_ALIGN_END : HDR_PAD;
      if (stream[word + i] != expected)
        close_ok = 1'b0;
    end
    check(close_ok, $sformatf("core reset close: %0d bytes written, %0d of %0d received", written() - start_bytes,
                              received(), written()));
    note($sformatf("core reset close of %0d bytes (ALIGN from byte %0d, %0d PAD) sent",
                   written() - start_bytes, PARTIAL_BYTES, 19 - PARTIAL_BYTES));
  endtask

  // Flush with trace off: atb_afready first sampled high one or two edges
  // after X, every byte written before it sent, the partial word closed
  task automatic flush_case(bit closed);
    longint start_bytes = written();
    longint word;
    bit     pad_ok;
    string  flush_text;
    if (!closed)
      flush();
    wait_atb_cycles(8);
    if (afready_cycle < 0) begin
      check(1'b0, "no atb_afready");
      flush_text = "no atb_afready";
    end else begin
      check(flush_reached >= 0 && afready_cycle - flush_reached >= 1 && afready_cycle - flush_reached <= 2,
            $sformatf("atb_afready sampled at edge A+%0d, last covered beat at A+%0d",
                      afready_cycle - flush_start_cycle, flush_reached - flush_start_cycle));
      flush_text = $sformatf("last covered beat A+%0d, atb_afready sampled A+%0d",
                             flush_reached - flush_start_cycle, afready_cycle - flush_start_cycle);
    end
    check(received() == written() && written() % 16 == 0,
          $sformatf("after the flush %0d bytes received of %0d written", received(), written()));
    if (!closed) begin
      word   = received_base + start_bytes - PARTIAL_BYTES;
      pad_ok = written() - start_bytes == 16 - PARTIAL_BYTES && stream.size() >= word + 16;
      for (int i = 0; i < 16 && pad_ok; i++)
        if ((stream[word + i] == HDR_PAD) != (i >= PARTIAL_BYTES))
          pad_ok = 1'b0;
      check(pad_ok, $sformatf("flush close wrote %0d bytes, expected %0d PAD after %0d trace bytes",
                              written() - start_bytes, 16 - PARTIAL_BYTES, PARTIAL_BYTES));
    end else begin
      check(written() == start_bytes, $sformatf("flush after the core reset close wrote %0d bytes",
                                           written() - start_bytes));
    end
    note($sformatf("flush: A at atb_clk %0d, %s, %0d PAD, %0d of %0d bytes sent", flush_start_cycle,
                   flush_text, written() - start_bytes, received(), written()));
  endtask

  // Idle time-out with trace off: the closed word follows the last complete
  // one after N - 2 to N + 8 atb_clk cycles
  task automatic timeout_case(bit closed);
    longint start_bytes = written();
    longint last_complete = last_beat_cycle;
    longint gap;
    longint beats_before = beats;
    longint start = atb_cycle;
    while (received() < written() + (16 - written() % 16) % 16 && atb_cycle - start < IDLE_LIMIT + 40)
      @(tick);
    wait_atb_cycles(4);
    if (!closed) begin
      gap = last_beat_cycle - last_complete;
      check(received() == written() && written() - start_bytes == 16 - PARTIAL_BYTES,
            $sformatf("idle time-out: %0d bytes received of %0d written, %0d PAD", received(), written(),
                      written() - start_bytes));
      if (received() == written())
        check(gap >= IDLE_LIMIT - 2 && gap <= IDLE_LIMIT + 8,
              $sformatf("idle time-out of %0d closed the word %0d atb_clk cycles after the last complete word",
                        IDLE_LIMIT, gap));
      if (received() < written())
        note($sformatf("idle time-out %0d: partial word still pending %0d atb_clk cycles after the last complete word",
                       IDLE_LIMIT, atb_cycle - last_complete));
      else
        note($sformatf("idle time-out %0d: closed word sent %0d atb_clk cycles after the last complete word, %0d PAD",
                       IDLE_LIMIT, gap, written() - start_bytes));
    end else begin
      wait_atb_cycles(IDLE_LIMIT + 20);
      check(beats == beats_before && written() == start_bytes,
            $sformatf("%0d beats and %0d bytes written after the core reset close", beats - beats_before,
                      written() - start_bytes));
      note($sformatf("idle time-out %0d: no partial word left, no beat in %0d atb_clk cycles",
                     IDLE_LIMIT, atb_cycle - start));
    end
  endtask

  // ATB reset of minimum length with trace off, OVERFLOWED, a clear with
  // trace off, and the restart once trace is on again
  task automatic atb_reset_case();
    bit [2:0] status;
    longint   start;
    bit       align;
    bit       overflow;
    bit       sync;
    string    text;

    atb_reset_cycles = ATB_RESET_MIN;
    while (atb_reset_cycles > 0 || !atb_rst_n)
      @(tick);
    while ($realtime < atb_first_low + 9 * hclk_period)
      @(tick);
    status_read(status);
    check(status[1], "OVERFLOWED read 0 nine hclk cycles after the ATB reset");
    note($sformatf("ATB reset of %0d atb_clk cycles, OVERFLOWED %0d", ATB_RESET_MIN, status[1]));
    wait_atb_cycles(40);
    check(received() == 0 && written() == 0,
          $sformatf("%0d bytes written and %0d received after the ATB reset with trace off", written(),
                    received()));
    note($sformatf("%0d bytes sent after the release", received()));

    // Clear with trace off: applied, as no bundle is held back
    wait_cycles(100);
    reg_write(ADDR_STATUS, 32'h0000_0002);
    wait_copy(status);
    check(!status[1], "OVERFLOWED read 1 after a clear with trace off");
    note($sformatf("clear with trace off, OVERFLOWED %0d", status[1]));

    // Restart
    start = written();
    set_trace(1'b1);
    scripted.push_back(restart_single());
    for (int i = 0; i < 3; i++) begin
      scripted.push_back(core_program.idle_bundle());
      scripted.push_back(single_lane_bundle());
    end
    wait_scripted();
    wait_cycles(40);
    flush();
    wait_atb_cycles(8);
    text = restart_slot(start, align, overflow, sync);
    check(align && overflow && sync && start % 16 == 0,
          $sformatf("after the ATB reset: %s, expected ALIGN OVERFLOW SYNC at byte 0", text));
    status_read(status);
    note($sformatf("after the ATB reset %s, OVERFLOWED %0d after it", text, status[1]));
    set_trace(1'b0);
  endtask

  task automatic run_case(string name, action_t action, bit core_reset_first, int access_kind);
    int errors_before = sb.errors;
    case_errors = 0;
    case_seen   = "";

    reg_write(ADDR_IDLE_TIMEOUT, (action == ACTION_TIMEOUT) ? IDLE_LIMIT : 0);
    commit_config();
    trace_on_partial();
    trace_off_wait();
    if (core_reset_first)
      core_reset_with_access(access_kind, action == ACTION_FLUSH);
    case (action)
      ACTION_FLUSH:     flush_case(core_reset_first);
      ACTION_TIMEOUT:   timeout_case(core_reset_first);
      ACTION_ATB_RESET: atb_reset_case();
    endcase
    if (bad_bytes_beats > 0)
      note($sformatf("%0d beats with atb_bytes other than 15", bad_bytes_beats));
    else
      note("atb_bytes 15 on every beat");
    if (case_errors == 0 && sb.errors == errors_before)
      $display("CASE %s: PASS: %s", name, case_seen);
    else
      $display("CASE %s: FAIL: %0d errors: %s", name, sb.errors - errors_before, case_seen);
  endtask

  // ==========================================================================
  // Power-on
  // ==========================================================================
  // All three resets start asserted and clk_align loads the phase while the
  // core and ATB resets overlap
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
    core_reset_cycles = 42;
    atb_reset_cycles  = 9;
    wait_cycles(48);
    while (!ahb_rst_n)
      @(tick);
    sb.model.set_config(mirror_config());
    te_sram_monitor_pkg::same_row_collisions = 0;
    te_sram_monitor_pkg::idle_write_edges    = 0;
    te_sram_monitor_pkg::idle_read_edges     = 0;
    te_sram_monitor_pkg::read_events.delete();
    written_base  = te_sram_monitor_pkg::byte_writes;
    received_base = stream.size();
  endtask

  // Stops a run that hangs
  initial begin
    #(1ms);
    $display("ERROR watchdog at %0t", $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  int case_failures;

  initial begin
    int errors_before;
    #2ps;
    $display("run trace_off seed %0d period %0t", seed, period);
    power_on();

    // No periodic SYNC, so the byte counts are those of the bundles alone
    reg_write(ADDR_SYNC_PERIOD, 32'd0);
    commit_config();

    run_case("a flush with trace off",                  ACTION_FLUSH,     1'b0, 0);
    run_case("b idle time-out with trace off",          ACTION_TIMEOUT,   1'b0, 0);
    run_case("c ATB reset with trace off",              ACTION_ATB_RESET, 1'b0, 0);
    run_case("d1 flush after a core reset, trace off",  ACTION_FLUSH,     1'b1, 0);
    run_case("d2 time-out after a core reset, trace off", ACTION_TIMEOUT, 1'b1, 1);
    run_case("d3 ATB reset after a core reset, trace off", ACTION_ATB_RESET, 1'b1, 2);

    // Stream against the reference model
    errors_before = sb.errors;
    drain(20);
    sb.finish();
    if (te_sram_monitor_pkg::same_row_collisions > 0)
      fail($sformatf("%0d SRAM edges wrote and read one row", te_sram_monitor_pkg::same_row_collisions));
    $display("CASE stream: %s: bundles delivered %0d lost %0d, SYNC %0d, OVERFLOW %0d, ALIGN %0d, PAD %0d, beats %0d, STATUS reads judged %0d, clears applied for certain %0d",
             sb.errors == errors_before ? "PASS" : "FAIL", sb.delivered_bundles, sb.lost_bundles,
             sb.syncs, sb.overflows, sb.decoder.align_count, sb.decoder.pad_bytes, beats,
             sb.status_reads_checked, sb.clears_certain);
    $display("core_clk cycles %0d, atb_clk cycles %0d", cycle, atb_cycle);
    if (sb.errors > 0)
      $display("BENCH FAIL trace_off: %0d errors", sb.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
