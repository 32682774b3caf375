// ============================================================================
// joigny_te_lite_tb.sv : Directed cases of the joigny_te_lite derivative
// ============================================================================

// Level under test, named by the design file
`ifndef TE_TOP_NAME
`define TE_TOP_NAME joigny_te
`endif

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

  `TE_TOP_NAME dut (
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
  localparam int SETTLE_BUNDLES   = 16;
  localparam int FILTER_BUNDLES   = 64;

  localparam bit [11:0] ADDR_CTRL         = 12'h000;
  localparam bit [11:0] ADDR_STATUS       = 12'h004;
  localparam bit [11:0] ADDR_SYNC_PERIOD  = 12'h00C;
  localparam bit [11:0] ADDR_IDLE_TIMEOUT = 12'h014;
  localparam bit [11:0] ADDR_ID           = 12'h018;
  localparam bit [11:0] ADDR_COMPARATOR   = 12'h100;
  localparam int        COMPARATOR_SLOTS  = 16;

  // Case
  string        case_name   = "unnamed";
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
  te_program    core_program;
  te_scoreboard sb;

  initial begin
    int period_ps;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("start_word=%d", start_word));
    void'($value$plusargs("stall_words=%d", stall_words));
    verbose      = $test$plusargs("verbose");
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps  = period_ps - core_high_ps;
    period       = period_ps * 1ps;
    rng          = new(longint'(seed) * 1000 + 11);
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

  // Write edge that covered the last byte of one lap of the FIFO and the
  // first of the next, in bytes since the pointers were cleared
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
    note_wrap_write(writes_before_rise - written_base, written());
    writes_before_rise = te_sram_monitor_pkg::byte_writes;
    cycle++;
    -> tick;
  end

  function automatic void note_wrap_write(longint count_before, longint count_after);
    if (count_after > count_before && count_before / FIFO_BYTES != (count_after - 1) / FIFO_BYTES) begin
      wrap_write_first = count_before;
      wrap_write_last  = count_after - 1;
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
  // Each case bundle has one lane of ISA 0. In a branch bundle the lane is a
  // taken branch to a target whose bytes 0 and 1 count the bundles, so every
  // word of one lap of the FIFO holds bytes of its own.
  localparam int BRANCH_BYTES = 6;

  bit [63:0]   stream_reference;
  int          branch_count = 0;
  byte_queue_t expected;

  function automatic bit [63:0] counted_target(int count);
    return core_program.region_low + 64'({count[7:0], 8'h00}) + 64'({count[13:8], 2'b00});
  endfunction

  // Restart with its lane at the top of the region, so that the first target
  // differs from the SYNC address in byte 1
  function automatic retire_t restart_bundle();
    retire_t r = core_program.full_sequential();
    r.valid   = 8'h01;
    r.restart = 1'b1;
    r.target0 = core_program.region_low + 64'hFFF0;
    core_program.pc           = r.target0 + 64'd4;
    core_program.need_restart = 1'b0;
    stream_reference          = r.target0;
    return r;
  endfunction

  // Branch bundle, its bytes appended to the expected stream
  function automatic retire_t branch_bundle(bit trace_on = 1'b0);
    retire_t   r = core_program.full_sequential();
    bit [63:0] target = counted_target(branch_count);
    int        n;
    branch_count++;
    r.valid             = 8'h01;
    r.branch_class[1:0] = 2'b01;
    r.taken[0]          = 1'b1;
    r.target0           = target;

    if (trace_on) begin
      n = compressed_length(core_program.pc, stream_reference);
      expected.push_back(HDR_TRACE_ON + 8'(n - 1));
      for (int i = 0; i < n; i++)
        expected.push_back(core_program.pc[8*i +: 8]);
      stream_reference = core_program.pc;
    end

    expected.push_back(HDR_BLOCK);
    expected.push_back(8'h01);
    expected.push_back(8'h01);
    n = compressed_length(target, stream_reference);
    expected.push_back(HDR_TARGET + 8'(n - 1));
    for (int i = 0; i < n; i++)
      expected.push_back(target[8*i +: 8]);
    stream_reference = target;
    core_program.pc  = target;
    return r;
  endfunction

  // Branch bundles one core_clk cycle apart, then the pipeline drained
  task automatic send_branches(longint count);
    for (longint i = 0; i < count; i++) begin
      scripted.push_back(branch_bundle());
      scripted.push_back(core_program.idle_bundle());
    end
    wait_scripted();
    wait_cycles(LOSS_WAIT);
  endtask

  // ==========================================================================
  // Checks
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

  // ==========================================================================
  // Case steps
  // ==========================================================================
  // Trace on with a restart, then branch bundles with the ATB running up to
  // a given FIFO word. A flush closes the last word with PAD.
  task automatic fill_to_word(int word);
    longint bundles;
    set_trace(1'b1);
    scripted.push_back(restart_bundle());
    wait_scripted();
    wait_cycles(LOSS_WAIT);
    bundles = (longint'(word) * 16 - written()) / BRANCH_BYTES;
    send_branches(bundles);
    flush();
    drain(20);
    check(written() == longint'(word) * 16 && received() == written(),
          $sformatf("setup: %0d bytes written and %0d received, expected %0d", written(), received(),
                    word * 16));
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
  // Wrap of the word pointer behind a stalled ATB
  // --------------------------------------------------------------------------
  task automatic run_wrap();
    longint mark_received;
    longint mark_written;
    longint bundles = (longint'(stall_words) * 16 + BRANCH_BYTES - 1) / BRANCH_BYTES;
    bit     skip [$];

    fill_to_word(start_word);
    stall_atb();
    mark_received    = received();
    mark_written     = written();
    wrap_write_first = -1;
    expected.delete();

    send_branches(bundles);
    check(written() - mark_written == expected.size(),
          $sformatf("%0d bytes written with the ATB stalled, expected %0d with no drop",
                    written() - mark_written, expected.size()));
    check(received() == mark_received, "beats taken with atb_ready low");
    check(wrap_write_first >= mark_written,
          $sformatf("setup: no write edge covered both the last byte of word %0d and byte 0 of word 0",
                    FIFO_WORDS - 1));
    note($sformatf("%0d bytes from word %0d with the ATB stalled, up to word %0d of the next lap",
                   written() - mark_written, start_word, ((written() - 1) / 16) % FIFO_WORDS));
    if (wrap_write_first >= 0)
      note($sformatf("one write edge wrote bytes %0d to %0d across the wrap",
                     wrap_write_first % FIFO_BYTES, wrap_write_last % FIFO_BYTES));

    release_atb();
    if (check_bytes("wrap", mark_received, mark_written, expected, skip, 1'b1))
      note($sformatf("%0d bytes received in order after the release", received() - mark_received));
  endtask

  // --------------------------------------------------------------------------
  // Full FIFO, overflow and restart
  // --------------------------------------------------------------------------
  // BLOCKs go one core_clk cycle apart up to a margin short of the room that
  // the FIFO and the output buffer leave, and then one at a time, each judged
  // before the next is sampled, so that none waits behind the loss.
  task automatic fill_until_loss(output realtime lost_capture, output longint lost_written);
    longint room  = CAPACITY - (written() - received());
    longint quick = (room - QUICK_MARGIN) / BRANCH_BYTES;
    longint start = written();
    lost_capture = 0.0;
    lost_written = -1;

    send_branches(quick);
    check(written() - start == BRANCH_BYTES * quick,
          $sformatf("setup: quick fill of %0d bundles wrote %0d bytes, expected %0d", quick,
                    written() - start, BRANCH_BYTES * quick));

    // The scoreboard accepts an overflow restart from here on
    sb.allow_overflow(1'b1, $realtime);
    for (int i = 0; i < BLOCK_LIMIT; i++) begin
      longint written_before = written();
      scripted.push_back(branch_bundle());
      wait_scripted();
      wait_cycles(LOSS_WAIT);
      if (written() - written_before < BRANCH_BYTES) begin
        lost_capture = scripted_capture;
        lost_written = written() - written_before;
        note($sformatf("bundle %0d of the fill lost %0d bytes", quick + i + 1,
                       BRANCH_BYTES - lost_written));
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
    bit          skip [$];
    bit [63:0]   restart_pc;
    bit [39:0]   restart_context;
    bit [2:0]    status;

    fill_to_word(start_word);
    status_bit(overflowed);
    check(!overflowed, "OVERFLOWED read 1 before the fill");

    // Fill with the ATB stalled
    stall_atb();
    mark_received    = received();
    mark_written     = written();
    wrap_write_first = -1;
    expected.delete();
    fill_until_loss(lost_capture, lost_written);
    filled = written() - mark_written;
    check(filled == CAPACITY,
          $sformatf("%0d bytes written from word %0d with the ATB stalled, expected %0d (%0d FIFO words and the output buffer)",
                    filled, start_word, CAPACITY, FIFO_WORDS));
    check(received() == mark_received, "beats taken with atb_ready low");
    note($sformatf("%0d bytes written from word %0d to word %0d of the next lap", filled, start_word,
                   ((written() - 1) / 16) % FIFO_WORDS));

    while ($realtime < lost_capture + 8 * hclk_period)
      @(tick);
    status_bit(at_loss);
    check(at_loss, "OVERFLOWED read 0 eight hclk cycles after R of the first bundle that lost bytes");

    // Release, and every byte up to the drop once
    atb_stall = 1'b0;
    drain(20);
    for (longint i = 0; i < filled && i < expected.size(); i++)
      prefix.push_back(expected[i]);
    check(received() - mark_received == filled,
          $sformatf("%0d bytes received after the release, expected the %0d written",
                    received() - mark_received, filled));
    if (check_bytes("full", mark_received, mark_written, prefix, skip, 1'b0))
      note($sformatf("%0d bytes received in order up to the drop", filled));
    status_bit(at_release);
    check(at_release, "OVERFLOWED read 0 after the release, before any clear");

    // Restart on the next emitted bundle: ALIGN, OVERFLOW, SYNC with the
    // lane 0 address and context, the timestamp left to the scoreboard
    restart_pc       = core_program.pc;
    restart_context  = context_field(core_program.idle_bundle());
    stream_reference = restart_pc;
    expected.delete();
    for (int i = 0; i < ALIGN_ZEROS; i++)
      expected.push_back(8'h00);
    expected.push_back(HDR_ALIGN_END);
    expected.push_back(HDR_OVERFLOW);
    expected.push_back(HDR_SYNC);
    for (int i = 0; i < 8; i++)
      expected.push_back(restart_pc[8*i +: 8]);
    for (int i = 0; i < 5; i++)
      expected.push_back(restart_context[8*i +: 8]);
    for (int i = 0; i < 8; i++)
      expected.push_back(8'h00);
    foreach (expected[i])
      skip.push_back(i >= ALIGN_BYTES + 2 + 8 + 5);
    for (int i = 0; i < 6; i++) begin
      scripted.push_back(branch_bundle());
      scripted.push_back(core_program.idle_bundle());
    end
    wait_scripted();
    wait_cycles(LOSS_WAIT);
    flush();
    drain(20);
    sb.allow_overflow(1'b0, $realtime);
    if (check_bytes("restart", mark_received + filled, mark_written + filled, expected, skip, 1'b1))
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
  // Comparator registers and filtering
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

  task automatic set_comparator(int n, bit [63:0] low, bit [63:0] high, bit [1:0] control);
    reg_write(comparator_address(n, 4), 32'h0);
    reg_write(comparator_address(n, 0), low[31:0]);
    reg_write(comparator_address(n, 1), low[63:32]);
    reg_write(comparator_address(n, 2), high[31:0]);
    reg_write(comparator_address(n, 3), high[63:32]);
    reg_write(comparator_address(n, 4), {30'h0, control});
    commit_config();
  endtask

  // Bundles that the filter must drop whole
  task automatic filtered_burst(string label, output bit ok);
    longint    start = written();
    bit [63:0] reference = stream_reference;
    send_branches(FILTER_BUNDLES);
    flush();
    drain(20);
    ok = written() == start;
    check(ok, $sformatf("%0d bytes written with %s", written() - start, label));
    stream_reference = reference;
  endtask

  // Bundles that the filter must pass whole, the first with TRACE_ON after
  // a filtered stretch
  task automatic traced_burst(string label, bit trace_on, output bit ok);
    longint mark_received = received();
    longint mark_written  = written();
    bit     skip [$];
    expected.delete();
    scripted.push_back(branch_bundle(trace_on));
    scripted.push_back(core_program.idle_bundle());
    send_branches(FILTER_BUNDLES - 1);
    flush();
    drain(20);
    ok = check_bytes(label, mark_received, mark_written, expected, skip, 1'b1);
  endtask

  task automatic run_comparators();
    bit        ok;
    bit        dropped_last;
    bit        dropped_first;
    int        register_errors;
    bit [31:0] value;
    bit [63:0] region = core_program.region_low;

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
    set_trace(1'b1);
    scripted.push_back(restart_bundle());
    wait_scripted();
    send_branches(SETTLE_BUNDLES);
    flush();
    drain(20);
    traced_burst("comparators 4 to 15 set", 1'b0, ok);
    if (ok)
      note($sformatf("%0d bundles traced with comparators %0d to %0d set to drop them", FILTER_BUNDLES,
                     ADDR_COMPARATORS, COMPARATOR_SLOTS - 1));

    // The last and the first implemented comparator filter
    set_comparator(ADDR_COMPARATORS - 1, region, region + 64'hFFFF, 2'b11);
    filtered_burst($sformatf("comparator %0d excluding the region", ADDR_COMPARATORS - 1), dropped_last);
    set_comparator(ADDR_COMPARATORS - 1, region, region + 64'hFFFF, 2'b00);
    set_comparator(0, region + 64'h2_0000, region + 64'h2_FFFF, 2'b01);
    filtered_burst("comparator 0 including another region", dropped_first);
    set_comparator(0, region + 64'h2_0000, region + 64'h2_FFFF, 2'b00);
    traced_burst("comparators 0 to 3 off again", 1'b1, ok);
    if (dropped_last && dropped_first)
      note($sformatf("comparators %0d and 0 dropped %0d bundles each", ADDR_COMPARATORS - 1, FILTER_BUNDLES));
    if (ok)
      note("trace back with TRACE_ON once both are off");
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
  initial begin
    int errors_before;
    #2ps;
    $display("run lite %s seed %0d period %0t", case_name, seed, period);
    if (ADDR_COMPARATORS != LITE_COMPARATORS || FIFO_WORDS != LITE_WORDS)
      fail($sformatf("bench: te_pkg has %0d comparators and %0d FIFO words, joigny_te_lite %0d and %0d",
                     ADDR_COMPARATORS, FIFO_WORDS, LITE_COMPARATORS, LITE_WORDS));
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
