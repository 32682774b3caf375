// ============================================================================
// joigny_te_lite_tb.sv : Directed cases of the joigny_te_lite derivative
// ============================================================================

module joigny_te_lite_tb;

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
  localparam int LITE_COMPARATORS = 4;
  localparam int LITE_WORDS       = 512;
  localparam int LITE_ID          = 32'h0000_0204;
  localparam int FLUSH_LIMIT      = 2000;
  localparam int BUFFER_BYTES     = 2 * 16;
  localparam int CAPACITY         = FIFO_BYTES + BUFFER_BYTES;
  localparam int QUICK_MARGIN     = 64;
  localparam int LOSS_WAIT        = 40;
  localparam int BLOCK_LIMIT      = 200;
  localparam int GAP_MAX          = 3;
  localparam int TRAFFIC_BYTES    = 7;
  localparam int RESTART_BYTES    = ALIGN_BYTES + 1 + SYNC_BYTES;
  localparam int CORE_RESET_MIN   = 32;
  localparam int ATB_RESET_MIN    = 8;

  localparam bit [11:0] ADDR_CTRL         = 12'h000;
  localparam bit [11:0] ADDR_STATUS       = 12'h004;
  localparam bit [11:0] ADDR_SYNC_PERIOD  = 12'h00C;
  localparam bit [11:0] ADDR_IDLE_TIMEOUT = 12'h014;
  localparam bit [11:0] ADDR_ID           = 12'h018;
  localparam bit [11:0] ADDR_COMPARATOR   = 12'h100;
  localparam int        COMPARATOR_SLOTS  = 16;

  // Case
  string        case_name   = "unnamed";
  string        reset_kind  = "none";
  int           start_word  = 300;
  int           stall_words = 400;

  int           seed = 1;
  bit           verbose;
  real          period_ns   = 0.625;
  int           core_high_ps;
  int           core_low_ps;
  realtime      period;
  realtime      hclk_period = 5015ps;
  te_random     rng;
  te_random     stimulus;
  te_program    core_program;
  te_scoreboard sb;

  // The stimulus draws from a generator of its own, so that the bundles of
  // one seed do not depend on how many timestamps the run has drawn
  initial begin
    int period_ps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("start_word=%d", start_word));
    void'($value$plusargs("stall_words=%d", stall_words));
    verbose      = $test$plusargs("verbose");
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps  = period_ps - core_high_ps;
    period       = period_ps * 1ps;
    rng          = new(longint'(seed) * 1000 + 11);
    stimulus     = new(longint'(seed) * 7919 + 5);
    core_program = new(rng);
    core_program.isa = 1'b0;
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
  bit           atb_stall = '0;
  realtime      scripted_capture = 0.0;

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

  // Received stream and byte counts since the last FIFO clear. The write
  // pointer is counted apart, since an ATB reset moves it to the next word.
  bit [7:0]     stream [$];
  longint       written_base = '0;
  longint       received_base = '0;
  longint       pointer_base = '0;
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

  // Write edge that covered the last byte of one lap of the FIFO and the
  // first of the next, as write pointers
  longint       wrap_write_first = -1;
  longint       wrap_write_last  = -1;

  function void fail(string text);
    sb.error(text);
  endfunction

  function automatic longint written();
    return te_sram_monitor_pkg::byte_writes - written_base;
  endfunction

  function automatic longint received();
    return longint'(stream.size()) - received_base;
  endfunction

  function automatic longint fifo_pointer();
    return pointer_base + written();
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
    note_wrap_write(pointer_base + writes_before_rise - written_base, fifo_pointer());
    writes_before_rise = te_sram_monitor_pkg::byte_writes;
    cycle++;
    -> tick;
  end

  function automatic void note_wrap_write(longint pointer_before, longint pointer_after);
    if (pointer_after > pointer_before && pointer_before / FIFO_BYTES != (pointer_after - 1) / FIFO_BYTES) begin
      wrap_write_first = pointer_before;
      wrap_write_last  = pointer_after - 1;
    end
  endfunction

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
      // The FIFO drops every word written before the release, and the write
      // pointer has moved on to the next word. An ATB reset that ends after
      // the core reset owes an overflow restart.
      if (!atb_rst_n) begin
        pointer_base      = (fifo_pointer() + 15) / 16 * 16;
        written_base      = te_sram_monitor_pkg::byte_writes;
        received_base     = stream.size();
        if (atb_marker != null)
          atb_marker.requires_overflow = core_rst_n && core_release_time < last_rise;
      end
      atb_rst_n = 1'b1;
    end
    atb_rst_history[1] = atb_rst_history[0];
    atb_rst_history[0] = !atb_rst_n;

    atb_ready        = atb_rst_n && !atb_stall;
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
    else begin
      r = scripted.pop_front();
      scripted_capture = capture;
    end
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

  bit [63:0]   mirror_low  [ADDR_COMPARATORS];
  bit [63:0]   mirror_high [ADDR_COMPARATORS];
  bit [1:0]    mirror_cmp  [ADDR_COMPARATORS];

  function te_config_t mirror_config();
    te_config_t value;
    value = '0;
    value.trace_en     = mirror_ctrl[0];
    value.el_filter    = EL_FILTER_RESET;
    value.sync_period  = 16'(mirror_sync_period);
    value.atb_id       = ATB_ID_RESET;
    value.idle_timeout = 16'(mirror_idle_timeout);
    for (int n = 0; n < ADDR_COMPARATORS; n++) begin
      value.cmp_enable[n]  = mirror_cmp[n][0];
      value.cmp_exclude[n] = mirror_cmp[n][1];
      value.cmp_low[n]     = mirror_low[n];
      value.cmp_high[n]    = mirror_high[n];
    end
    return value;
  endfunction

  function automatic bit [11:0] comparator_address(int n, int field);
    return ADDR_COMPARATOR + 12'(32 * n + 4 * field);
  endfunction

  // Value that a read of comparator n, field 0 to 4, returns
  function automatic bit [31:0] mirror_field(int n, int field);
    if (n >= ADDR_COMPARATORS)
      return 32'h0;
    case (field)
      0:       return mirror_low[n][31:0];
      1:       return mirror_low[n][63:32];
      2:       return mirror_high[n][31:0];
      3:       return mirror_high[n][63:32];
      default: return {30'h0, mirror_cmp[n]};
    endcase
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
      default: mirror_comparator(address, value);
    endcase
    if (address == ADDR_SYNC_PERIOD)
      sb.sync_period_written(value & 32'hFFFF, $realtime);
  endtask

  // Implemented comparators only, since the others ignore writes
  function automatic void mirror_comparator(bit [11:0] address, bit [31:0] value);
    int n;
    if (address < ADDR_COMPARATOR || address >= ADDR_COMPARATOR + 12'(32 * COMPARATOR_SLOTS))
      return;
    n = int'(address - ADDR_COMPARATOR) / 32;
    if (n >= ADDR_COMPARATORS)
      return;
    case (int'(address - ADDR_COMPARATOR) % 32)
      0:  mirror_low[n][31:0]   = value;
      4:  mirror_low[n][63:32]  = value;
      8:  mirror_high[n][31:0]  = value;
      12: mirror_high[n][63:32] = value;
      16: mirror_cmp[n]         = value[1:0];
      default: ;
    endcase
  endfunction

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    ahb_access(1'b0, address, 32'h0, value);
  endtask

  // Write with a STATUS read sampled at H0, the edge that ends its data
  // phase, so the read shows whether the write started a copy
  task automatic write_status_at_h0(bit [11:0] address, bit [31:0] value, output bit okay,
                                    output bit [31:0] status);
    int waits;
    @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr  = address;
    ahb_write = 1'b1;
    ahb_size  = 3'd2;
    waits = 0;
    do begin
      @(posedge hclk);
      if (++waits > 64) begin
        fail("ahb_readyout low for 64 cycles in an address phase");
        break;
      end
    end while (ahb_readyout !== 1'b1);

    @(negedge hclk);
    ahb_wdata = value;
    ahb_addr  = ADDR_STATUS;
    ahb_write = 1'b0;
    waits = 0;
    do begin
      @(posedge hclk);
      if (++waits > 64) begin
        fail("ahb_readyout low for 64 cycles in a data phase");
        break;
      end
    end while (ahb_readyout !== 1'b1);
    okay = ahb_resp === 1'b0;

    @(negedge hclk);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    @(posedge hclk);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
      fail("STATUS read behind a write held or answered ERROR");
    status = ahb_rdata;
    case (address)
      ADDR_CTRL: mirror_ctrl = value & 32'h1;
      default:   mirror_comparator(address, value);
    endcase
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
  // Bundles and their bytes
  // ==========================================================================
  // Every lane is of ISA 0 and four bytes long. A traffic bundle has one to
  // eight lanes and ends in a taken branch to a target whose bytes 0 and 1
  // count the bundles, in one of two regions 64 KiB apart, so its TARGET has
  // two or three bytes and no two words of one lap of the FIFO hold the same
  // bytes. The bench forms the bytes of every bundle from its own copy of
  // the filter and compares the received stream with them byte for byte.
  typedef bit flag_queue_t [$];

  typedef enum int {
    RESTART_NONE,
    RESTART_SYNC,
    RESTART_OVERFLOW
  } restart_kind_t;

  localparam bit [63:0] REGION_STEP = 64'h1_0000;

  byte_queue_t   expected;
  flag_queue_t   expected_unknown;
  longint        expected_pointer;
  byte_queue_t   scratch;
  flag_queue_t   scratch_unknown;
  bit [63:0]     stream_reference;
  bit            address_known;
  bit            continuous;
  restart_kind_t restart_due = RESTART_NONE;
  int            branch_count;
  bit            far_region;

  // Tallies
  longint        lanes_retired;
  longint        lanes_traced;
  longint        bundles_retired;
  longint        bundles_emitted;

  // Bundle that crossed the end of a lap, as a write pointer and a length
  longint        straddle_first = -1;
  int            straddle_bytes;

  function automatic longint planned_pointer();
    return expected_pointer + expected.size();
  endfunction

  function automatic void expect_from(longint pointer);
    expected.delete();
    expected_unknown.delete();
    expected_pointer = pointer;
  endfunction

  function automatic void expect_byte(bit [7:0] value, bit unknown = 1'b0);
    expected.push_back(value);
    expected_unknown.push_back(unknown);
  endfunction

  function automatic void scratch_byte(bit [7:0] value, bit unknown = 1'b0);
    scratch.push_back(value);
    scratch_unknown.push_back(unknown);
  endfunction

  function automatic bit [39:0] program_context();
    return {3'b001, core_program.isa, core_program.ss, core_program.el, core_program.asid,
            core_program.vmid};
  endfunction

  // Filter on the mirrored registers
  function automatic bit lane_passes(bit [63:0] address);
    bit include_enabled = 1'b0;
    bit include_hit     = 1'b0;
    bit exclude_hit     = 1'b0;
    bit hit;
    if (!mirror_ctrl[0])
      return 1'b0;
    for (int n = 0; n < ADDR_COMPARATORS; n++) begin
      if (!mirror_cmp[n][0])
        continue;
      hit = address >= mirror_low[n] && address <= mirror_high[n];
      if (mirror_cmp[n][1])
        exclude_hit |= hit;
      else begin
        include_enabled = 1'b1;
        include_hit |= hit;
      end
    end
    return (!include_enabled || include_hit) && !exclude_hit;
  endfunction

  function automatic bit [7:0] traced_lanes(bit [63:0] pc0, int lanes, bit known);
    bit [7:0] traced = '0;
    if (known)
      for (int i = 0; i < lanes; i++)
        traced[i] = lane_passes(pc0 + 64'(4 * i));
    return traced;
  endfunction

  // Packets of an emitted bundle into scratch, and the reference address
  // they leave. The SYNC timestamp is flagged unknown.
  function automatic bit [63:0] encode(bit [63:0] pc0, int lanes, bit [7:0] traced, bit branch,
                                       bit [63:0] target, bit restart, bit [39:0] context_value);
    bit [63:0] reference = stream_reference;
    int        n;
    scratch.delete();
    scratch_unknown.delete();

    // RESTART slot, else TRACE_ON after a break
    if (restart_due != RESTART_NONE) begin
      for (int i = 0; i < ALIGN_ZEROS; i++)
        scratch_byte(8'h00);
      scratch_byte(HDR_ALIGN_END);
      if (restart_due == RESTART_OVERFLOW)
        scratch_byte(HDR_OVERFLOW);
      scratch_byte(HDR_SYNC);
      for (int i = 0; i < 8; i++)
        scratch_byte(pc0[8*i +: 8]);
      for (int i = 0; i < 5; i++)
        scratch_byte(context_value[8*i +: 8]);
      for (int i = 0; i < 8; i++)
        scratch_byte(8'h00, 1'b1);
      reference = pc0;
    end else if (!continuous || restart) begin
      n = compressed_length(pc0, reference);
      scratch_byte(HDR_TRACE_ON + 8'(n - 1));
      for (int i = 0; i < n; i++)
        scratch_byte(pc0[8*i +: 8]);
      reference = pc0;
    end

    // BLOCK and TARGET
    scratch_byte(HDR_BLOCK | 8'(lanes - 1));
    scratch_byte(traced);
    scratch_byte(branch ? 8'(1 << (lanes - 1)) : 8'h00);
    if (branch) begin
      n = compressed_length(target, reference);
      scratch_byte(HDR_TARGET + 8'(n - 1));
      for (int i = 0; i < n; i++)
        scratch_byte(target[8*i +: 8]);
      reference = target;
    end
    return reference;
  endfunction

  // Bundle of lanes from the current address, the last lane a taken branch
  // when branch is set. Its bytes are expected when it is emitted, unless
  // it is retired in an ATB reset (kept at 0).
  function automatic retire_t lane_bundle(int lanes, bit branch, bit [63:0] target = '0,
                                          bit restart = 1'b0, bit kept = 1'b1);
    retire_t   r   = core_program.full_sequential();
    bit [63:0] pc0 = core_program.pc;
    bit [7:0]  traced;
    bit [63:0] reference;
    longint    first;

    r.valid = 8'((9'd1 << lanes) - 1);
    if (restart) begin
      r.restart     = 1'b1;
      r.target0     = pc0;
      address_known = 1'b1;
    end
    if (branch) begin
      r.branch_class[2*(lanes-1) +: 2] = 2'b01;
      r.taken[lanes-1] = 1'b1;
      if (restart)
        r.target1 = target;
      else
        r.target0 = target;
    end
    traced = traced_lanes(pc0, lanes, address_known);
    core_program.pc = branch ? target : pc0 + 64'(4 * lanes);
    lanes_retired += lanes;
    bundles_retired++;

    if (traced == '0) begin
      continuous = 1'b0;
      return r;
    end
    if (!kept)
      return r;

    reference = encode(pc0, lanes, traced, branch, target, restart, context_field(r));
    first = planned_pointer();
    if (first / FIFO_BYTES != (first + scratch.size() - 1) / FIFO_BYTES) begin
      straddle_first = first;
      straddle_bytes = scratch.size();
    end
    foreach (scratch[i])
      expect_byte(scratch[i], scratch_unknown[i]);
    stream_reference = reference;
    restart_due      = RESTART_NONE;
    continuous       = 1'b1;
    lanes_traced    += $countones(traced);
    bundles_emitted++;
    return r;
  endfunction

  function automatic bit [63:0] counted_target(int count, bit far);
    return core_program.region_low + (far ? REGION_STEP : 64'h0) + 64'({count[7:0], 8'h00})
           + 64'({count[13:8], 2'b00});
  endfunction

  // Bytes that a branch bundle would add, with nothing changed
  function automatic int branch_size(int lanes, bit [63:0] target);
    bit [7:0] traced = traced_lanes(core_program.pc, lanes, address_known);
    if (traced == '0)
      return 0;
    void'(encode(core_program.pc, lanes, traced, 1'b1, target, 1'b0, program_context()));
    return scratch.size();
  endfunction

  // A traffic bundle that would end exactly at the end of a lap takes the
  // other region for its target, which changes its TARGET by one byte. The
  // bundle that crosses the end then starts in word 511 and ends in word 0.
  function automatic retire_t traffic_bundle(bit kept = 1'b1);
    int     lanes = stimulus.range(1, LANES);
    bit     far   = stimulus.chance(300) ? !far_region : far_region;
    longint room  = FIFO_BYTES - planned_pointer() % FIFO_BYTES;
    if (kept && branch_size(lanes, counted_target(branch_count, far)) == room)
      far = !far;
    far_region = far;
    branch_count++;
    return lane_bundle(lanes, 1'b1, counted_target(branch_count - 1, far), 1'b0, kept);
  endfunction

  // First bundle after a core reset, continuing at the current address
  function automatic retire_t restart_bundle(int lanes);
    return lane_bundle(lanes, 1'b0, '0, 1'b1);
  endfunction

  // Idle cycles behind a bundle
  function automatic void script_gap();
    int count = stimulus.range(0, GAP_MAX);
    for (int i = 0; i < count; i++)
      scripted.push_back(core_program.idle_bundle());
  endfunction

  // Traffic while the next bundle cannot pass a write pointer, then the
  // pipeline drained
  task automatic send_traffic(longint limit);
    while (planned_pointer() + TRAFFIC_BYTES
           + ((restart_due != RESTART_NONE) ? RESTART_BYTES : 0) <= limit) begin
      scripted.push_back(traffic_bundle());
      script_gap();
    end
    wait_scripted();
    wait_cycles(LOSS_WAIT);
  endtask

  task automatic send_bundles(int count);
    for (int i = 0; i < count; i++) begin
      scripted.push_back(traffic_bundle());
      script_gap();
    end
    wait_scripted();
    wait_cycles(LOSS_WAIT);
  endtask

  // A SYNC is due on the first bundle emitted after trace is enabled
  task automatic set_trace(bit enable);
    wait_cycles(24);
    if (enable && !mirror_ctrl[0])
      restart_due = RESTART_SYNC;
    reg_write(ADDR_CTRL, {31'h0, enable});
    commit_config();
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  int    case_errors;
  string case_seen;

  // Printed past the scoreboard's limit, so that a case names its own miss
  function void check(bit ok, string text);
    if (!ok) begin
      case_errors++;
      sb.errors++;
      $display("ERROR %0t: %s", $realtime, text);
    end
  endfunction

  function void note(string text);
    case_seen = (case_seen == "") ? text : {case_seen, ", ", text};
  endfunction

  task automatic status_bit(output bit overflowed);
    bit [2:0] status;
    status_read(status);
    overflowed = status[1];
  endtask

  function automatic string word_place(longint pointer);
    longint word = (pointer / 16) % FIFO_WORDS;
    return $sformatf("byte %0d of word %0d (bank %0d, row %0d)", pointer % 16, word,
                     word % FIFO_BANKS, word / FIFO_BANKS);
  endfunction

  // Received bytes from a count on against the expected bytes. The bytes
  // flagged in skip are not compared. With to_end, the received stream must
  // end with them and PAD to the end of their last word.
  function automatic bit check_bytes(string label, longint first, longint first_pointer,
                                     byte_queue_t want, bit skip [$], bit to_end);
    longint pad = to_end ? (16 - (first_pointer + want.size()) % 16) % 16 : 0;
    longint got = received() - first;
    for (longint i = 0; i < want.size() + pad; i++) begin
      bit [7:0] value = (i < want.size()) ? want[i] : HDR_PAD;
      if (i >= got) begin
        check(1'b0, $sformatf("%s: %0d bytes received, expected %0d and %0d PAD", label, got,
                              want.size(), pad));
        return 1'b0;
      end
      if (i < skip.size() && skip[i])
        continue;
      if (stream[received_base + first + i] != value) begin
        check(1'b0, $sformatf("%s: stream byte %0d, %s, read %02x, expected %02x", label, i,
                              word_place(first_pointer + i), stream[received_base + first + i], value));
        return 1'b0;
      end
    end
    if (to_end && got != want.size() + pad) begin
      check(1'b0, $sformatf("%s: %0d bytes received, expected %0d and %0d PAD", label, got,
                            want.size(), pad));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every expected byte from a mark, then PAD to the end of the word
  function automatic bit check_expected(string label, longint first);
    return check_bytes(label, first, expected_pointer, expected, expected_unknown, 1'b1);
  endfunction

  // With the ATB running, the words completed so far have all left
  function automatic void check_complete_words(string label, longint first);
    longint      complete = planned_pointer() / 16 * 16 - expected_pointer;
    byte_queue_t want;
    bit          skip [$];
    for (longint i = 0; i < complete; i++) begin
      want.push_back(expected[i]);
      skip.push_back(expected_unknown[i]);
    end
    check(received() - first == complete,
          $sformatf("%s: %0d bytes received ahead of the ATB reset, expected the %0d of its complete words",
                    label, received() - first, complete));
    void'(check_bytes(label, first, expected_pointer, want, skip, 1'b0));
  endfunction

  // ==========================================================================
  // Case steps
  // ==========================================================================
  string reset_seen;

  // Trace on with a restart at the top of the region, then traffic with the
  // ATB running up to a FIFO word, closed by a flush
  task automatic fill_to_word(int word);
    longint mark_received = received();
    expect_from(fifo_pointer());
    set_trace(1'b1);
    core_program.pc = core_program.region_low + 64'hFFF0;
    scripted.push_back(restart_bundle(1));
    wait_scripted();
    wait_cycles(LOSS_WAIT);
    send_traffic(longint'(word) * 16);
    flush();
    drain(20);
    check(fifo_pointer() == longint'(word) * 16 && received() == written(),
          $sformatf("setup: write pointer %0d and %0d bytes received, expected %0d", fifo_pointer(),
                    received(), word * 16));
    void'(check_expected("fill", mark_received));
  endtask

  // ATB stall and its end with a flush
  task automatic stall_atb();
    atb_stall = 1'b1;
    wait_atb_cycles(8);
  endtask

  task automatic release_atb();
    atb_stall = 1'b0;
    flush();
    drain(20);
  endtask

  // --------------------------------------------------------------------------
  // Resets in mid-case
  // --------------------------------------------------------------------------
  // Core reset with the pipeline empty. The close is expected from the write
  // pointer, ALIGN and then PAD to the end of the word in which ALIGN ends,
  // and the first bundle emitted after the release carries ALIGN and SYNC.
  task automatic core_reset_mid(int cycles);
    longint writes_before = te_sram_monitor_pkg::byte_writes;
    longint pointer = fifo_pointer();
    int     pad     = (32 - int'(pointer % 16) - ALIGN_BYTES) % 16;

    check(pointer == planned_pointer(),
          $sformatf("setup: write pointer %0d ahead of the core reset, expected %0d", pointer,
                    planned_pointer()));
    for (int i = 0; i < ALIGN_ZEROS; i++)
      expect_byte(8'h00);
    expect_byte(HDR_ALIGN_END);
    for (int i = 0; i < pad; i++)
      expect_byte(HDR_PAD);

    core_reset_cycles = cycles;
    wait_cycles(1);
    while (!core_rst_n || core_reset_cycles > 0)
      @(tick);
    wait_cycles(LOSS_WAIT);
    check(te_sram_monitor_pkg::byte_writes - writes_before == ALIGN_BYTES + pad,
          $sformatf("core reset: %0d bytes written from %s, expected ALIGN and %0d PAD",
                    te_sram_monitor_pkg::byte_writes - writes_before, word_place(pointer), pad));
    address_known = 1'b0;
    continuous    = 1'b0;
    restart_due   = RESTART_SYNC;
    reset_seen    = $sformatf("core reset of %0d cycles at %s, ALIGN and %0d PAD", cycles,
                              word_place(pointer), pad);
  endtask

  // ATB reset with the pipeline empty. The bundles retired in its second
  // atb_clk cycle are dropped, nothing may be written from its start to the
  // restart, and the FIFO starts again at the next word, so no byte written
  // before it may arrive. The first bundle emitted after the release carries
  // ALIGN, OVERFLOW and SYNC.
  task automatic atb_reset_mid(int cycles, int dropped, bit walk);
    longint writes_before = te_sram_monitor_pkg::byte_writes;
    longint pointer = fifo_pointer();
    longint unread  = written() - received();

    restart_due      = RESTART_OVERFLOW;
    atb_reset_cycles = cycles;
    while (atb_rst_n)
      @(tick);
    wait_atb_cycles(1);
    for (int i = 0; i < dropped; i++)
      scripted.push_back(walk ? lane_bundle(LANES, 1'b0, '0, 1'b0, 1'b0) : traffic_bundle(1'b0));
    wait_scripted();
    while (!atb_rst_n || atb_reset_cycles > 0)
      @(tick);
    wait_cycles(LOSS_WAIT);
    check(te_sram_monitor_pkg::byte_writes == writes_before,
          $sformatf("ATB reset: %0d bytes written between its start and the restart",
                    te_sram_monitor_pkg::byte_writes - writes_before));
    check(received() == 0, $sformatf("ATB reset: %0d bytes received after the release, ahead of the restart",
                                     received()));
    expect_from(fifo_pointer());
    reset_seen = $sformatf("ATB reset of %0d cycles at %s with %0d byte%s unread and %0d bundles dropped, restart from word %0d",
                           cycles, word_place(pointer), unread, (unread == 1) ? "" : "s", dropped,
                           (fifo_pointer() / 16) % FIFO_WORDS);
  endtask

  function automatic int core_reset_length();
    return CORE_RESET_MIN + stimulus.range(0, 8);
  endfunction

  function automatic int atb_reset_length();
    return ATB_RESET_MIN + stimulus.range(0, 4);
  endfunction

  // --------------------------------------------------------------------------
  // Wrap of the word pointer behind a stalled ATB
  // --------------------------------------------------------------------------
  // A reset falls halfway between the start word and the end of the lap.
  task automatic run_wrap();
    longint mark_received;
    longint mark_written;
    longint last     = (longint'(start_word) + stall_words) * 16;
    longint reset_at = longint'(start_word) * 16 + (FIFO_BYTES - longint'(start_word) * 16) / 2;

    fill_to_word(start_word);
    stall_atb();
    mark_received    = received();
    mark_written     = written();
    wrap_write_first = -1;
    straddle_first   = -1;
    expect_from(fifo_pointer());

    // Reset on the way to the wrap
    if (reset_kind == "core") begin
      send_traffic(reset_at);
      core_reset_mid(core_reset_length());
      scripted.push_back(restart_bundle(stimulus.range(1, LANES)));
      script_gap();
    end else if (reset_kind == "atb") begin
      send_traffic(reset_at);
      atb_reset_mid(atb_reset_length(), stimulus.range(1, 4), 1'b0);
      mark_received = received();
      mark_written  = written();
    end
    send_traffic(last);

    check(written() - mark_written == expected.size(),
          $sformatf("%0d bytes written with the ATB stalled, expected %0d with no drop",
                    written() - mark_written, expected.size()));
    check(received() == mark_received, "beats taken with atb_ready low");
    check(straddle_first >= 0 && (straddle_first / 16) % FIFO_WORDS == FIFO_WORDS - 1,
          $sformatf("setup: no bundle from word %0d across the end of the FIFO", FIFO_WORDS - 1));
    check(wrap_write_first >= 0,
          $sformatf("setup: no write edge covered both the last byte of word %0d and byte 0 of word 0",
                    FIFO_WORDS - 1));
    note($sformatf("%0d bytes from word %0d with the ATB stalled, up to word %0d of the next lap",
                   written() - mark_written, (expected_pointer / 16) % FIFO_WORDS,
                   ((fifo_pointer() - 1) / 16) % FIFO_WORDS));
    if (straddle_first >= 0)
      note($sformatf("bundle of %0d bytes from byte %0d of word %0d to byte %0d of word 0",
                     straddle_bytes, straddle_first % 16, (straddle_first / 16) % FIFO_WORDS,
                     (straddle_first + straddle_bytes - 1) % 16));
    if (wrap_write_first >= 0)
      note($sformatf("one write edge wrote bytes %0d to %0d across the wrap",
                     wrap_write_first % FIFO_BYTES, wrap_write_last % FIFO_BYTES));
    if (reset_kind != "none")
      note(reset_seen);

    release_atb();
    if (check_expected("wrap", mark_received))
      note($sformatf("%0d bytes received in order after the release", received() - mark_received));
  endtask

  // --------------------------------------------------------------------------
  // Full FIFO, overflow and restart
  // --------------------------------------------------------------------------
  // Traffic goes up to a margin short of the room that the FIFO and the
  // output buffer leave, and then one bundle at a time, each judged before
  // the next is sampled, so that none waits behind the loss.
  task automatic fill_until_loss(output realtime lost_capture, output longint lost_written);
    longint room    = CAPACITY - (written() - received());
    longint start   = written();
    longint planned = expected.size();
    lost_capture = 0.0;
    lost_written = -1;

    send_traffic(planned_pointer() + room - QUICK_MARGIN);
    check(written() - start == expected.size() - planned,
          $sformatf("full: quick fill wrote %0d bytes, expected %0d with no drop", written() - start,
                    expected.size() - planned));

    // The scoreboard accepts an overflow restart from here on
    sb.allow_overflow(1'b1, $realtime);
    for (int i = 0; i < BLOCK_LIMIT; i++) begin
      longint written_before = written();
      longint size_before    = expected.size();
      scripted.push_back(traffic_bundle());
      wait_scripted();
      wait_cycles(LOSS_WAIT);
      if (written() - written_before < expected.size() - size_before) begin
        lost_capture = scripted_capture;
        lost_written = written() - written_before;
        note($sformatf("bundle %0d of the fill lost %0d of its %0d bytes", i + 1,
                       expected.size() - size_before - lost_written, expected.size() - size_before));
        return;
      end
    end
    check(1'b0, $sformatf("setup: no bundle lost in %0d past the quick fill", BLOCK_LIMIT));
  endtask

  task automatic run_full();
    realtime     lost_capture;
    longint      lost_written;
    longint      mark_received;
    longint      mark_written;
    longint      filled;
    bit          overflowed;
    bit          at_loss;
    bit          at_release;
    byte_queue_t prefix;
    bit          prefix_unknown [$];
    bit [2:0]    status;

    fill_to_word(start_word);
    status_bit(overflowed);
    check(!overflowed, "OVERFLOWED read 1 before the fill");

    // Fill with the ATB stalled, a reset a third of the way
    stall_atb();
    mark_received = received();
    mark_written  = written();
    expect_from(fifo_pointer());
    if (reset_kind == "core") begin
      send_traffic(planned_pointer() + CAPACITY / 3);
      core_reset_mid(core_reset_length());
      scripted.push_back(restart_bundle(stimulus.range(1, LANES)));
      wait_scripted();
      wait_cycles(LOSS_WAIT);
    end else if (reset_kind == "atb") begin
      send_traffic(planned_pointer() + CAPACITY / 3);
      atb_reset_mid(atb_reset_length(), stimulus.range(1, 4), 1'b0);
      mark_received = received();
      mark_written  = written();
      send_bundles(8);
      wait_cycles(100);
      reg_write(ADDR_STATUS, 32'h0000_0002);
      wait_copy(status);
      check(!status[1], "OVERFLOWED read 1 after a clear behind the restart of the ATB reset");
    end
    fill_until_loss(lost_capture, lost_written);
    filled = written() - mark_written;
    check(filled == CAPACITY,
          $sformatf("%0d bytes written from word %0d with the ATB stalled, expected %0d (%0d FIFO words and the output buffer)",
                    filled, (expected_pointer / 16) % FIFO_WORDS, CAPACITY, FIFO_WORDS));
    check(received() == mark_received, "beats taken with atb_ready low");
    note($sformatf("%0d bytes written from word %0d to word %0d of the next lap", filled,
                   (expected_pointer / 16) % FIFO_WORDS, ((fifo_pointer() - 1) / 16) % FIFO_WORDS));
    if (reset_kind != "none")
      note(reset_seen);

    while ($realtime < lost_capture + 8 * hclk_period)
      @(tick);
    status_bit(at_loss);
    check(at_loss, "OVERFLOWED read 0 eight hclk cycles after R of the first bundle that lost bytes");

    // Release, and every byte up to the drop once
    atb_stall = 1'b0;
    drain(20);
    for (longint i = 0; i < filled && i < expected.size(); i++) begin
      prefix.push_back(expected[i]);
      prefix_unknown.push_back(expected_unknown[i]);
    end
    check(received() - mark_received == filled,
          $sformatf("full: %0d bytes received after the release, expected the %0d written",
                    received() - mark_received, filled));
    if (check_bytes("full", mark_received, expected_pointer, prefix, prefix_unknown, 1'b0))
      note($sformatf("%0d bytes received in order up to the drop", filled));
    status_bit(at_release);
    check(at_release, "OVERFLOWED read 0 after the release, before any clear");

    // Restart on the next emitted bundle: ALIGN, OVERFLOW, SYNC with the
    // lane 0 address and context, the timestamp left to the scoreboard
    expect_from(expected_pointer + filled);
    restart_due = RESTART_OVERFLOW;
    send_bundles(6);
    flush();
    drain(20);
    sb.allow_overflow(1'b0, $realtime);
    if (check_expected("restart", mark_received + filled))
      note("ALIGN OVERFLOW SYNC right after the last byte before the drop, then 6 bundles");

    // A clear well after the loss is applied
    wait_cycles(100);
    reg_write(ADDR_STATUS, 32'h0000_0002);
    wait_copy(status);
    check(!status[1], "OVERFLOWED read 1 after a clear with no loss near it");
    note($sformatf("OVERFLOWED %0d at R + 8 hclk, %0d after the release, %0d after a clear", at_loss,
                   at_release, status[1]));
  endtask

  // --------------------------------------------------------------------------
  // Comparator registers
  // --------------------------------------------------------------------------
  function automatic bit [31:0] pattern(int n, int field);
    if (field == 4)
      return 32'hFFFF_FFFC | {30'h0, ~n[0], n[0]};
    return {4'hA, 4'(n), 4'h5, 4'(field), 16'h3C96 ^ 16'(n * 257 + field * 4111)};
  endfunction

  // Write with OKAY and a copy started, then the copy awaited
  task automatic comparator_write(int n, int field, bit [31:0] value);
    bit        okay;
    bit [31:0] status;
    bit [2:0]  after;
    write_status_at_h0(comparator_address(n, field), value, okay, status);
    check(okay, $sformatf("ERROR response to a write of %03x", comparator_address(n, field)));
    check(status[2], $sformatf("COPY_BUSY read 0 at H0 of a write to %03x", comparator_address(n, field)));
    wait_copy(after);
  endtask

  // Every field of comparators first to last against the mirror
  task automatic comparator_reads(int first, int last, string when);
    bit [31:0] value;
    for (int n = first; n <= last; n++)
      for (int field = 0; field < 5; field++) begin
        reg_read(comparator_address(n, field), value);
        check(value == mirror_field(n, field),
              $sformatf("comparator %0d register %03x read %08x %s, expected %08x", n,
                        comparator_address(n, field), value, when, mirror_field(n, field)));
      end
  endtask

  // Control written 0 first, since each write is copied on its own
  task automatic write_comparator(int n, bit [63:0] low, bit [63:0] high, bit [1:0] control);
    reg_write(comparator_address(n, 4), 32'h0);
    reg_write(comparator_address(n, 0), low[31:0]);
    reg_write(comparator_address(n, 1), low[63:32]);
    reg_write(comparator_address(n, 2), high[31:0]);
    reg_write(comparator_address(n, 3), high[63:32]);
    reg_write(comparator_address(n, 4), {30'h0, control});
  endtask

  task automatic set_comparator(int n, bit [63:0] low, bit [63:0] high, bit [1:0] control);
    write_comparator(n, low, high, control);
    commit_config();
  endtask

  // --------------------------------------------------------------------------
  // Lane tests of comparators 0 to 3
  // --------------------------------------------------------------------------
  // Each test sets the four comparators, jumps to 64 bytes below the lowest
  // bound of its window and walks up to 64 bytes past the highest in
  // bundles of eight sequential lanes. The received BLOCKs must carry
  // exactly the lanes that the filter passes, every bundle with none must be
  // missing, and the next one must carry TRACE_ON.
  localparam bit [1:0] CONTROL_OFF     = 2'b10;
  localparam bit [1:0] CONTROL_INCLUDE = 2'b01;
  localparam bit [1:0] CONTROL_EXCLUDE = 2'b11;
  localparam int       LANE_TESTS      = 2 * LITE_COMPARATORS + 1;

  bit [63:0] range_low  [LITE_COMPARATORS];
  bit [63:0] range_high [LITE_COMPARATORS];
  bit [1:0]  range_mode [LITE_COMPARATORS];

  function automatic string range_text(int n);
    return $sformatf("%0d %s [%h, %h]", n,
                     range_mode[n] == CONTROL_INCLUDE ? "include" :
                     range_mode[n] == CONTROL_EXCLUDE ? "exclude" : "off",
                     range_low[n], range_high[n]);
  endfunction

  // Window of a test, a seed-dependent number of lanes above a 1 KiB step
  function automatic bit [63:0] window_base(int test);
    return core_program.region_low + 64'h4000 + 64'(test) * 64'h400 + 64'(4 * stimulus.range(0, 31));
  endfunction

  // Bound on a lane address, or up to three bytes to either side of it
  function automatic bit [63:0] bound(bit [63:0] lane_address, bit exact);
    int shift;
    if (exact)
      return lane_address;
    shift = stimulus.range(1, 3);
    return stimulus.chance(500) ? lane_address + 64'(shift) : lane_address - 64'(shift);
  endfunction

  // Comparator n alone in a mode, the others disabled with an exclude range
  // over the whole walk, which only the enable bit keeps from acting. Each
  // comparator has one exact bound in each mode.
  function automatic void single_ranges(int test, int n, bit exclude, output bit [63:0] walk_from,
                                        output bit [63:0] walk_to);
    bit [63:0] base  = window_base(test);
    int        first = stimulus.range(0, 7);
    int        last  = first + stimulus.range(2, 24);
    bit        exact_low = (n % 2 == 0) != exclude;
    for (int k = 0; k < LITE_COMPARATORS; k++) begin
      range_low[k]  = base - 64'h100;
      range_high[k] = base + 64'h300;
      range_mode[k] = CONTROL_OFF;
    end
    range_low[n]  = bound(base + 64'(4 * first), exact_low);
    range_high[n] = bound(base + 64'(4 * last), !exact_low);
    range_mode[n] = exclude ? CONTROL_EXCLUDE : CONTROL_INCLUDE;
    walk_from = base - 64'd64;
    walk_to   = base + 64'(4 * last) + 64'd64;
  endfunction

  // All four at once in a seed-dependent order: an include range from
  // address 0 and an exclude range inside it, then a second include range
  // whose top part an exclude range up to the last address removes
  function automatic void mixed_ranges(int test, output bit [63:0] walk_from, output bit [63:0] walk_to);
    bit [63:0] base = window_base(test);
    int        order [LITE_COMPARATORS];
    int        pick;
    int        swap;
    int        first_top = stimulus.range(8, 18);
    int        second    = stimulus.range(26, 36);
    int        hole      = stimulus.range(1, first_top - 6);

    foreach (order[k])
      order[k] = k;
    for (int k = LITE_COMPARATORS - 1; k > 0; k--) begin
      pick        = stimulus.range(0, k);
      swap        = order[k];
      order[k]    = order[pick];
      order[pick] = swap;
    end

    range_mode[order[0]] = CONTROL_INCLUDE;
    range_low[order[0]]  = 64'h0;
    range_high[order[0]] = bound(base + 64'(4 * first_top), stimulus.chance(500));
    range_mode[order[1]] = CONTROL_EXCLUDE;
    range_low[order[1]]  = bound(base + 64'(4 * hole), stimulus.chance(500));
    range_high[order[1]] = bound(base + 64'(4 * (hole + stimulus.range(1, 4))), stimulus.chance(500));
    range_mode[order[2]] = CONTROL_INCLUDE;
    range_low[order[2]]  = bound(base + 64'(4 * second), stimulus.chance(500));
    range_high[order[2]] = bound(base + 64'(4 * (second + stimulus.range(8, 16))), stimulus.chance(500));
    range_mode[order[3]] = CONTROL_EXCLUDE;
    range_low[order[3]]  = bound(base + 64'(4 * (second + stimulus.range(3, 6))), stimulus.chance(500));
    range_high[order[3]] = 64'hFFFF_FFFF_FFFF_FFFF;
    walk_from = base - 64'd64;
    walk_to   = base + 64'(4 * (second + 16)) + 64'd64;
  endfunction

  task automatic program_ranges();
    for (int n = 0; n < LITE_COMPARATORS; n++)
      write_comparator(n, range_low[n], range_high[n], range_mode[n]);
    commit_config();
  endtask

  task automatic lane_test(string label, bit [63:0] walk_from, bit [63:0] walk_to, string reset_here,
                           output longint traced, output longint retired);
    longint mark_received;
    int     bundles      = int'((walk_to - walk_from + 64'd31) / 64'd32);
    int     reset_bundle = (reset_here == "none") ? -1 : bundles / 2;
    string  ranges       = "";

    program_ranges();
    for (int n = 0; n < LITE_COMPARATORS; n++)
      ranges = {ranges, (n == 0) ? "" : ", ", range_text(n)};
    mark_received   = received();
    expect_from(fifo_pointer());
    lanes_retired   = 0;
    lanes_traced    = 0;
    bundles_retired = 0;
    bundles_emitted = 0;

    // Jump into the window, then the walk
    scripted.push_back(lane_bundle(1, 1'b1, walk_from));
    script_gap();
    for (int b = 0; b < bundles; b++) begin
      if (b == reset_bundle) begin
        wait_scripted();
        wait_cycles(LOSS_WAIT);
        if (reset_here == "core") begin
          core_reset_mid(core_reset_length());
          scripted.push_back(restart_bundle(LANES));
          script_gap();
          continue;
        end
        drain(20);
        check_complete_words(label, mark_received);
        atb_reset_mid(atb_reset_length(), 2, 1'b1);
        mark_received = received();
        b += 2;
        if (b >= bundles)
          break;
      end
      scripted.push_back(lane_bundle(LANES, 1'b0));
      script_gap();
    end
    wait_scripted();
    wait_cycles(LOSS_WAIT);
    flush();
    drain(20);

    traced  = lanes_traced;
    retired = lanes_retired;
    if (check_expected(label, mark_received))
      $display("LANES %s: %0d of %0d lanes traced in %0d of %0d bundles, bytes checked%s; comparators %s",
               label, lanes_traced, lanes_retired, bundles_emitted, bundles_retired,
               (reset_here == "none") ? "" : {"; ", reset_seen}, ranges);
  endtask

  task automatic run_comparators();
    int        register_errors;
    int        lane_errors;
    bit [31:0] value;
    bit [63:0] region = core_program.region_low;
    bit [63:0] walk_from;
    bit [63:0] walk_to;
    longint    traced;
    longint    retired;
    longint    traced_total  = 0;
    longint    retired_total = 0;
    int        reset_test;

    reg_read(ADDR_ID, value);
    check(value == LITE_ID, $sformatf("ID read %08x, expected %08x", value, LITE_ID));
    note($sformatf("ID %08x", value));

    // Registers, trace off
    register_errors = case_errors;
    for (int n = 0; n < ADDR_COMPARATORS; n++)
      for (int field = 0; field < 5; field++)
        comparator_write(n, field, pattern(n, field));
    comparator_reads(0, ADDR_COMPARATORS - 1, "after its write");
    comparator_reads(ADDR_COMPARATORS, COMPARATOR_SLOTS - 1, "before any write");
    for (int n = ADDR_COMPARATORS; n < COMPARATOR_SLOTS; n++)
      for (int field = 0; field < 5; field++)
        comparator_write(n, field, 32'hFFFF_FFFF);
    comparator_reads(ADDR_COMPARATORS, COMPARATOR_SLOTS - 1, "after a write of ffffffff");
    comparator_reads(0, ADDR_COMPARATORS - 1, $sformatf("after the writes to comparators %0d to %0d",
                                                        ADDR_COMPARATORS, COMPARATOR_SLOTS - 1));
    if (case_errors == register_errors)
      note($sformatf("%0d registers read back, %0d read 0 and took a copy with OKAY",
                     5 * ADDR_COMPARATORS, 5 * (COMPARATOR_SLOTS - ADDR_COMPARATORS)));

    // Unimplemented comparators set to drop every bundle: an include range
    // that misses the region, and an exclude range over every address
    for (int n = 0; n < ADDR_COMPARATORS; n++)
      set_comparator(n, 64'h0, 64'h0, 2'b00);
    for (int n = ADDR_COMPARATORS; n < COMPARATOR_SLOTS; n++) begin
      if (n % 2 == 0)
        set_comparator(n, region + 64'h2_0000, region + 64'h2_FFFF, 2'b01);
      else
        set_comparator(n, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF, 2'b11);
    end
    lane_errors = case_errors;
    fill_to_word(start_word);
    if (case_errors == lane_errors)
      note($sformatf("traffic up to word %0d whole with comparators %0d to %0d set to drop it", start_word,
                     ADDR_COMPARATORS, COMPARATOR_SLOTS - 1));

    // Each comparator alone in each mode, then all four
    reset_test = (reset_kind == "core") ? 3 : (reset_kind == "atb") ? 5 : -1;
    lane_errors = case_errors;
    for (int test = 0; test < LANE_TESTS; test++) begin
      int    n       = test / 2;
      bit    exclude = test % 2;
      string label;
      if (test < 2 * LITE_COMPARATORS) begin
        single_ranges(test, n, exclude, walk_from, walk_to);
        label = $sformatf("lanes comparator %0d %s", n, exclude ? "exclude" : "include");
      end else begin
        mixed_ranges(test, walk_from, walk_to);
        label = "lanes comparators 0 to 3";
      end
      lane_test(label, walk_from, walk_to, (test == reset_test) ? reset_kind : "none", traced, retired);
      traced_total  += traced;
      retired_total += retired;
    end
    if (case_errors == lane_errors)
      note($sformatf("%0d lane tests of comparators 0 to 3, %0d of %0d lanes traced as the filter requires",
                     LANE_TESTS, traced_total, retired_total));
    if (reset_test >= 0)
      note(reset_seen);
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
    pointer_base  = 0;
    expect_from(0);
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
  initial begin
    int errors_before;
    #2ps;
    $display("run lite %s seed %0d period %0t start word %0d reset %s", case_name, seed, period, start_word,
             reset_kind);
    if (ADDR_COMPARATORS != LITE_COMPARATORS || FIFO_WORDS != LITE_WORDS)
      fail($sformatf("bench: te_pkg has %0d comparators and %0d FIFO words, joigny_te_lite %0d and %0d",
                     ADDR_COMPARATORS, FIFO_WORDS, LITE_COMPARATORS, LITE_WORDS));
    if (reset_kind != "none" && reset_kind != "core" && reset_kind != "atb")
      fail($sformatf("bench: +reset=%s, expected none, core or atb", reset_kind));
    if (start_word < 4 || start_word >= FIFO_WORDS || stall_words >= FIFO_WORDS
        || (case_name == "wrap" && start_word + stall_words <= FIFO_WORDS))
      fail($sformatf("bench: start word %0d and %0d stall words, the wrap case must cross word %0d",
                     start_word, stall_words, FIFO_WORDS - 1));
    power_on();

    // No periodic SYNC and no idle time-out, so the byte counts are those of
    // the bundles and closes alone
    reg_write(ADDR_SYNC_PERIOD, 32'd0);
    reg_write(ADDR_IDLE_TIMEOUT, 32'd0);
    commit_config();

    errors_before = sb.errors;
    case_errors   = 0;
    case_seen     = "";
    case (case_name)
      "wrap":        run_wrap();
      "full":        run_full();
      "comparators": run_comparators();
      default:       check(1'b0, $sformatf("bench: no case %s", case_name));
    endcase
    if (case_errors == 0 && sb.errors == errors_before)
      $display("CASE %s: PASS: %s", case_name, case_seen);
    else
      $display("CASE %s: FAIL: %0d errors: %s", case_name, sb.errors - errors_before, case_seen);

    // Stream against the reference model
    errors_before = sb.errors;
    drain(20);
    sb.finish();
    if (te_sram_monitor_pkg::same_row_collisions > 0)
      fail($sformatf("%0d SRAM edges wrote and read one row", te_sram_monitor_pkg::same_row_collisions));
    $display("CASE stream: %s: bundles delivered %0d lost %0d, SYNC %0d, OVERFLOW %0d, ALIGN %0d, PAD %0d, beats %0d, STATUS reads judged %0d",
             sb.errors == errors_before ? "PASS" : "FAIL", sb.delivered_bundles, sb.lost_bundles,
             sb.syncs, sb.overflows, sb.decoder.align_count, sb.decoder.pad_bytes, beats,
             sb.status_reads_checked);
    $display("core_clk cycles %0d, atb_clk cycles %0d", cycle, atb_cycle);
    if (sb.errors > 0)
      $display("BENCH FAIL lite: %0d errors", sb.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
