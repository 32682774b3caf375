// ============================================================================
// joigny_te_reset_faults_tb.sv : Directed cases of faults around the resets
// ============================================================================

module joigny_te_reset_faults_tb;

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
  localparam longint NEVER        = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     ATB_RESET    = 10;
  localparam int     BUFFER_BYTES = 2 * 16;
  localparam int     FLUSH_LIMIT  = 600;
  localparam int     HCLK_HALF_PS = 2507;

  localparam bit [11:0] ADDR_CTRL         = 12'h000;
  localparam bit [11:0] ADDR_STATUS       = 12'h004;
  localparam bit [11:0] ADDR_EL_FILTER    = 12'h008;
  localparam bit [11:0] ADDR_SYNC_PERIOD  = 12'h00C;
  localparam bit [11:0] ADDR_IDLE_TIMEOUT = 12'h014;

  localparam bit [63:0] REGION = 64'h0000_4000_1234_0000;

  string    case_name    = "unnamed";
  int       seed         = 1;
  bit       verbose;
  real      period_ns    = 0.5333;
  int       close_offset = 3;
  string    close_kind   = "timeout";
  int       period_ps;
  int       core_high_ps;
  int       core_low_ps;
  int       hclk_start_ps;
  realtime  period;
  realtime  hclk_period = 5015ps;
  int       reset_min;
  te_random rng;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("offset=%d", close_offset));
    void'($value$plusargs("close=%s", close_kind));
    verbose       = $test$plusargs("verbose");
    period_ps     = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps  = period_ps / 2;
    core_low_ps   = period_ps - core_high_ps;
    period        = period_ps * 1ps;
    reset_min     = core_reset_minimum(period_ns);
    rng           = new(longint'(seed) * 7919 + 17);
    hclk_start_ps = 1733 + (seed * 1571) % 5000;
    te_sram_monitor_pkg::record_reads = 1'b0;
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

  // hclk runs 0.3% slow, so its edges drift across the core_clk cycle. The
  // seed sets where the drift starts.
  initial begin
    #1ps;
    #((hclk_start_ps - 1) * 1ps);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_PS * 1ps);
      hclk = 1'b0;
      #((5015 - HCLK_HALF_PS) * 1ps);
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    longint    retire_edge;
    bit [63:0] address;
    int        lanes;
  } sent_t;

  event         tick;
  longint       edge_count = 0;
  realtime      last_rise  = 0.0;

  // Drive plan by core_clk edge: each value is the one sampled at that edge
  longint       core_low_from = 0;
  longint       core_high_from = NEVER;
  longint       atb_low_from = 0;
  longint       atb_high_from = NEVER;
  bit           atb_release_after_core = 1'b0;
  longint       syncreq_edge = -1;
  bit           align_plan [longint];
  retire_t      plan [longint];
  sent_t        sent [$];
  bit           ready_level = 1'b1;
  longint       afvalid_from = -1;

  // Sampled at the rising edge
  logic         sampled_valid = '0;
  logic [127:0] sampled_data = '0;
  logic         sampled_afready = '0;
  bit           ready_at_edge = '0;
  bit           atb_rst_at_edge = '0;

  // Phase, atb_clk edges and holds
  bit           aligned = '0;
  bit           phase_known = '0;
  logic [1:0]   phase_now = '0;
  longint       phase_edge = 0;
  bit           atb_edge = '0;
  longint       atb_cycle = 0;
  longint       held_edges [$];

  // ATB resets as the atb_clk edges sample them
  bit           atb_low_last = 1'b1;
  longint       atb_low_edges [$];
  longint       atb_release_edge = -1;
  longint       atb_release_index = 0;
  realtime      atb_first_low_time = 0.0;
  realtime      atb_late_low_time = 0.0;

  // Received stream and SRAM byte writes after every edge
  bit [7:0]     stream [$];
  longint       beats = 0;
  longint       writes_log [$];
  longint       write_base = 0;

  initial writes_log.push_back(0);

  // Flush
  bit           afvalid_request = '0;
  bit           afvalid_active = '0;
  longint       afready_count = 0;

  bit [63:0]    pc = REGION;

  // ==========================================================================
  // Results
  // ==========================================================================
  int    errors;
  string first_error = "";
  string seen = "";

  function void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    $display("ERROR %0d: %s: %s", edge_count, case_name, text);
  endfunction

  function void setup_fail(string text);
    fail({"setup: ", text});
  endfunction

  function void note(string text);
    seen = (seen == "") ? text : {seen, "; ", text};
    if (verbose)
      $display("%0d note: %s", edge_count, text);
  endfunction

  // ==========================================================================
  // Rising edge: what the slaves see
  // ==========================================================================
  always @(posedge core_clk) begin
    edge_count++;
    last_rise       = $realtime;
    sampled_valid   = atb_valid;
    sampled_data    = atb_data;
    sampled_afready = atb_afready;
    ready_at_edge   = atb_ready;
    atb_rst_at_edge = atb_rst_n;
  end

  // ==========================================================================
  // Falling edge: observe, then drive the next edge
  // ==========================================================================
  always @(negedge core_clk) begin
    track_phase();
    writes_log.push_back(te_sram_monitor_pkg::byte_writes);
    if (atb_edge)
      atb_cycle_end();
    drive(edge_count + 1);
    -> tick;
  end

  // atb_clk rises at an edge after which clk_phase reads 0 and read 3 after
  // the edge before, which holds for a hold and for a pulse in reset alike
  // (port behaviour, sections 2.2 and 2.3).
  function automatic void track_phase();
    atb_edge = 1'b0;
    if (!aligned || $isunknown(clk_phase)) begin
      phase_known = 1'b0;
      return;
    end
    if (phase_known) begin
      atb_edge = clk_phase == 2'd0 && phase_now == 2'd3;
      if (clk_phase == phase_now)
        held_edges.push_back(edge_count);
    end
    phase_now    = clk_phase;
    phase_edge   = edge_count;
    phase_known  = 1'b1;
  endfunction

  // Phase after edge n when no hold falls before it. An AHB task resumes on
  // hclk, where the phase seen last can belong to the edge before.
  function automatic int phase_at(longint n);
    return int'((longint'(phase_now) + n - phase_edge) % 4);
  endfunction

  function automatic longint next_edge_with_phase(longint from, int phase);
    longint n = from;
    while (phase_at(n) != phase)
      n++;
    return n;
  endfunction

  function automatic bit in_window(longint n, longint from, longint to);
    return n >= from && n < to;
  endfunction

  // --------------------------------------------------------------------------
  // ATB slave, flush and timestamp, once per atb_clk cycle
  // --------------------------------------------------------------------------
  function automatic void atb_cycle_end();
    atb_cycle++;

    // ATB reset as sampled at this edge
    if (!atb_rst_at_edge) begin
      if (atb_low_last)
        atb_first_low_time = last_rise;
      atb_low_edges.push_back(edge_count);
      if (atb_release_after_core && edge_count > core_high_from) begin
        atb_high_from          = edge_count + 1;
        atb_late_low_time      = last_rise;
        atb_release_after_core = 1'b0;
      end
    end else if (!atb_low_last) begin
      atb_release_edge  = edge_count;
      atb_release_index = stream.size();
    end
    atb_low_last = atb_rst_at_edge;

    // Beat
    if (atb_rst_at_edge && sampled_valid === 1'b1 && ready_at_edge) begin
      if ($isunknown(sampled_data))
        fail("atb_data unknown in a beat");
      for (int k = 0; k < 16; k++)
        stream.push_back(sampled_data[8*k +: 8]);
      beats++;
      if (verbose)
        $display("%0d beat %h", edge_count, sampled_data);
    end

    // Flush: atb_afvalid holds until an edge samples atb_afready high
    if (atb_rst_at_edge && sampled_afready === 1'b1 && afvalid_active) begin
      atb_afvalid    = 1'b0;
      afvalid_active = 1'b0;
      afready_count++;
    end
    if (afvalid_from >= 0 && edge_count + 4 >= afvalid_from) begin
      afvalid_request = 1'b1;
      afvalid_from    = -1;
    end
    if (afvalid_request && atb_rst_at_edge && !afvalid_active) begin
      atb_afvalid     = 1'b1;
      afvalid_active  = 1'b1;
      afvalid_request = 1'b0;
    end

    ts_value = rng.next64();
  endfunction

  // --------------------------------------------------------------------------
  // Values sampled at edge n
  // --------------------------------------------------------------------------
  function automatic void drive(longint n);
    core_rst_n  = !in_window(n, core_low_from, core_high_from);
    atb_rst_n   = !in_window(n, atb_low_from, atb_high_from);
    clk_align   = align_plan.exists(n);
    atb_syncreq = syncreq_edge >= 0 && n > syncreq_edge - 4 && n <= syncreq_edge;
    atb_ready   = ready_level;
    if (plan.exists(n)) begin
      rt = plan[n];
      plan.delete(n);
    end else
      rt = idle_bundle();
  endfunction

  // ==========================================================================
  // Bundles
  // ==========================================================================
  function automatic retire_t idle_bundle();
    retire_t r = '0;
    r.vmid = 16'h0012;
    r.asid = 16'h0034;
    r.el   = 2'd1;
    return r;
  endfunction

  // Lanes of four bytes with no branch: BLOCK of 3 bytes for ISA 0 and 4
  // for ISA 1
  function automatic retire_t lanes_bundle(int lanes, bit isa, bit restart = 1'b0);
    retire_t r = idle_bundle();
    r.valid = 8'((9'd1 << lanes) - 9'd1);
    r.size  = 8'hFF;
    r.isa   = isa;
    if (restart) begin
      pc        = REGION + (64'(rng.below(16384)) << 2);
      r.restart = 1'b1;
      r.target0 = pc;
    end
    return r;
  endfunction

  task automatic send(longint n, retire_t r);
    sent_t s;
    if (n < edge_count + 2)
      setup_fail($sformatf("bundle planned for edge %0d at edge %0d", n, edge_count));
    s.retire_edge = n;
    s.address     = pc;
    s.lanes       = $countones(r.valid);
    sent.push_back(s);
    plan[n] = r;
    pc += 64'(4 * s.lanes);
  endtask

  // ==========================================================================
  // Resets and waits
  // ==========================================================================
  function automatic void core_reset_at(longint first_low, int length);
    if (first_low < edge_count + 2)
      setup_fail($sformatf("core reset planned for edge %0d at edge %0d", first_low, edge_count));
    core_low_from  = first_low;
    core_high_from = first_low + length;
  endfunction

  function automatic void atb_reset_at(longint first_low, int core_edges);
    if (first_low < edge_count + 2)
      setup_fail($sformatf("ATB reset planned for edge %0d at edge %0d", first_low, edge_count));
    atb_low_from  = first_low;
    atb_high_from = first_low + core_edges;
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_edge(longint n);
    while (edge_count < n)
      @(tick);
  endtask

  task automatic wait_atb_cycles(int count);
    longint target = atb_cycle + count;
    while (atb_cycle < target)
      @(tick);
  endtask

  // Core reset of the minimum length from the next edge that can take it
  task automatic core_reset_now(output longint release_edge);
    core_reset_at(edge_count + 2, reset_min);
    release_edge = core_high_from;
    wait_edge(release_edge);
  endtask

  // ATB reset alone of ATB_RESET atb_clk cycles
  task automatic atb_reset_now();
    atb_reset_at(edge_count + 2, 4 * ATB_RESET);
    wait_edge(atb_high_from);
    wait_atb_cycles(2);
  endtask

  // ==========================================================================
  // SRAM writes
  // ==========================================================================
  function automatic longint written();
    return te_sram_monitor_pkg::byte_writes - write_base;
  endfunction

  function automatic longint written_at(longint n);
    if (n < 0 || n >= writes_log.size())
      return -1;
    return writes_log[n] - write_base;
  endfunction

  // ==========================================================================
  // Flush and drain
  // ==========================================================================
  task automatic flush(string label);
    longint start = atb_cycle;
    longint answers = afready_count;
    afvalid_request = 1'b1;
    while (afready_count == answers && atb_cycle - start < FLUSH_LIMIT)
      @(tick);
    if (afready_count == answers) begin
      fail($sformatf("%s: no atb_afready within %0d atb_clk cycles of atb_afvalid", label, FLUSH_LIMIT));
      afvalid_request = 1'b0;
      afvalid_active  = 1'b0;
      atb_afvalid     = 1'b0;
    end
  endtask

  // Until no beat has left for a number of atb_clk cycles
  task automatic drain(int quiet_cycles);
    longint last = beats;
    int     quiet = 0;
    for (int i = 0; i < 20000 && quiet < quiet_cycles; i++) begin
      wait_atb_cycles(1);
      quiet = (beats == last) ? quiet + 1 : 0;
      last  = beats;
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  realtime address_time;
  realtime data_end_time;

  // One word transfer from the next falling edge of hclk
  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waits = 0;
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
    rdata         = ahb_rdata;
    data_end_time = $realtime;
    if (ahb_resp !== 1'b0)
      fail($sformatf("ERROR response to a %s of %h", write ? "write" : "read", address));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    ahb_access(1'b1, address, value, rdata);
  endtask

  task automatic status_read(output bit [3:0] status);
    bit [31:0] value;
    ahb_access(1'b0, ADDR_STATUS, 32'h0, value);
    status = value[3:0];
    if (verbose)
      $display("%0d STATUS %h", edge_count, status);
  endtask

  // STATUS until COPY_BUSY reads 0
  task automatic wait_copy(output bit [3:0] status);
    for (int i = 0; i < 4; i++) begin
      status_read(status);
      if (!status[2])
        return;
    end
    fail("STATUS.COPY_BUSY still set at the fourth read after a write");
  endtask

  task automatic configure(bit trace, bit [3:0] el_filter, int idle_timeout);
    bit [3:0] status;
    reg_write(ADDR_SYNC_PERIOD, 32'd0);
    reg_write(ADDR_IDLE_TIMEOUT, 32'(idle_timeout));
    reg_write(ADDR_EL_FILTER, {28'd0, el_filter});
    reg_write(ADDR_CTRL, {31'd0, trace});
    wait_copy(status);
    wait_edges(16);
  endtask

  task automatic write_and_copy(bit [11:0] address, bit [31:0] value, output bit [3:0] status);
    reg_write(address, value);
    wait_copy(status);
  endtask

  // OVERFLOWED at every read until an edge, against its expected value
  task automatic status_watch(longint end_edge, bit expected, string label);
    bit [3:0] status;
    bit       reported = 1'b0;
    int       reads = 0;
    while (edge_count < end_edge) begin
      status_read(status);
      reads++;
      if (status[1] !== expected && !reported) begin
        fail($sformatf("OVERFLOWED read %0d at read %0d %s", status[1], reads, label));
        reported = 1'b1;
      end
      repeat (2) @(negedge hclk);
    end
    if (!reported)
      note($sformatf("OVERFLOWED %0d at %0d reads %s", expected, reads, label));
  endtask

  // ==========================================================================
  // Stream decoder
  // ==========================================================================
  localparam int TOKEN_ALIGN     = 0;
  localparam int TOKEN_PAD       = 1;
  localparam int TOKEN_OVERFLOW  = 2;
  localparam int TOKEN_SYNC      = 3;
  localparam int TOKEN_CONTEXT   = 4;
  localparam int TOKEN_EXCEPTION = 5;
  localparam int TOKEN_BLOCK     = 6;
  localparam int TOKEN_TARGET    = 7;
  localparam int TOKEN_TRACE_ON  = 8;
  localparam int TOKEN_CUT       = 9;
  localparam int TOKEN_UNKNOWN   = 10;

  typedef struct packed {
    int        kind;
    longint    start;
    int        length;
    bit [7:0]  header;
    bit [63:0] address;
  } token_t;

  // One emitted bundle: its RESTART slot, CONTEXT or TRACE_ON, and BLOCK
  typedef struct packed {
    longint    start;
    longint    block_start;
    bit        align;
    bit        overflow;
    bit        sync;
    bit        context_packet;
    bit        trace_on;
    bit [63:0] address;
    bit [7:0]  block;
  } record_t;

  function automatic bit align_at(longint index);
    if (index < 0 || index + ALIGN_BYTES > stream.size())
      return 1'b0;
    for (int i = 0; i < ALIGN_ZEROS; i++)
      if (stream[index + i] != 8'h00)
        return 1'b0;
    return stream[index + ALIGN_ZEROS] == HDR_ALIGN_END;
  endfunction

  function automatic int token_kind(bit [7:0] header, output int length);
    length = 0;
    case (header)
      HDR_OVERFLOW:  begin length = 1;  return TOKEN_OVERFLOW;  end
      HDR_SYNC:      begin length = SYNC_BYTES; return TOKEN_SYNC; end
      HDR_CONTEXT:   begin length = CONTEXT_BYTES; return TOKEN_CONTEXT; end
      HDR_EXCEPTION: begin length = 2;  return TOKEN_EXCEPTION; end
      default: ;
    endcase
    if (header[7:4] == 4'h1) begin
      length = header[3] ? 4 : 3;
      return TOKEN_BLOCK;
    end
    if (header[7:3] == 5'b00100) begin
      length = 2 + header[2:0];
      return TOKEN_TARGET;
    end
    if (header[7:3] == 5'b00101) begin
      length = 2 + header[2:0];
      return TOKEN_TRACE_ON;
    end
    return TOKEN_UNKNOWN;
  endfunction

  // ALIGN is recognized in any state and ends every packet that it cuts.
  // PAD counts only where a header is expected.
  function automatic void tokenize(longint from, ref token_t tokens[$]);
    longint index = from;
    tokens.delete();
    while (index < stream.size()) begin
      token_t t = '0;
      int     length;
      t.start = index;
      if (align_at(index)) begin
        t.kind   = TOKEN_ALIGN;
        t.length = ALIGN_BYTES;
      end else if (stream[index] == HDR_PAD) begin
        t.kind   = TOKEN_PAD;
        t.length = 1;
      end else begin
        t.header = stream[index];
        t.kind   = token_kind(stream[index], length);
        t.length = (t.kind == TOKEN_UNKNOWN) ? 1 : length;
        for (int i = 1; i < t.length; i++) begin
          if (index + i >= stream.size() || align_at(index + i)) begin
            t.kind   = TOKEN_CUT;
            t.length = i;
            break;
          end
        end
        if (t.kind == TOKEN_SYNC)
          for (int b = 0; b < 8; b++)
            t.address[8*b +: 8] = stream[index + 1 + b];
      end
      tokens.push_back(t);
      index += t.length;
    end
  endfunction

  function automatic void decode(longint from, ref record_t records[$]);
    token_t  tokens [$];
    record_t current = '0;
    bit      open = 1'b0;
    tokenize(from, tokens);
    records.delete();
    foreach (tokens[k]) begin
      if (!open && tokens[k].kind inside {TOKEN_ALIGN, TOKEN_OVERFLOW, TOKEN_SYNC, TOKEN_CONTEXT,
                                          TOKEN_TRACE_ON, TOKEN_BLOCK}) begin
        current       = '0;
        current.start = tokens[k].start;
        open          = 1'b1;
      end
      case (tokens[k].kind)
        TOKEN_ALIGN: begin
          current       = '0;
          current.start = tokens[k].start;
          current.align = 1'b1;
        end
        TOKEN_OVERFLOW: current.overflow = 1'b1;
        TOKEN_SYNC: begin
          current.sync    = 1'b1;
          current.address = tokens[k].address;
        end
        TOKEN_CONTEXT:  current.context_packet = 1'b1;
        TOKEN_TRACE_ON: current.trace_on = 1'b1;
        TOKEN_BLOCK: begin
          current.block       = tokens[k].header;
          current.block_start = tokens[k].start;
          records.push_back(current);
          open = 1'b0;
        end
        TOKEN_TARGET, TOKEN_EXCEPTION: ;
        default: open = 1'b0;
      endcase
    end
  endfunction

  // Bytes before the first ALIGN after an ATB release are not checked
  function automatic longint first_align(longint from);
    for (longint index = from; index + ALIGN_BYTES <= stream.size(); index++)
      if (align_at(index))
        return index;
    return stream.size();
  endfunction

  function automatic string describe(record_t r);
    string text = "";
    if (r.align)          text = {text, "ALIGN "};
    if (r.overflow)       text = {text, "OVERFLOW "};
    if (r.sync)           text = {text, $sformatf("SYNC %h ", r.address)};
    if (r.context_packet) text = {text, "CONTEXT "};
    if (r.trace_on)       text = {text, "TRACE_ON "};
    return {text, $sformatf("BLOCK %02x at stream byte %0d", r.block, r.start)};
  endfunction

  function automatic string bytes_text(longint from, int count);
    string text = "";
    for (longint i = from; i < from + count && i < stream.size(); i++)
      text = {text, $sformatf("%02x ", stream[i])};
    return text;
  endfunction

  // The first emitted bundle from a stream byte on must be a restart with
  // ALIGN and SYNC at the address of lane 0, and OVERFLOW when asked for
  function automatic bit check_restart(string label, longint from, sent_t bundle, bit overflow,
                                       output string text);
    record_t records [$];
    string   wanted = overflow ? "ALIGN OVERFLOW SYNC" : "ALIGN SYNC";
    decode(from, records);
    if (records.size() == 0) begin
      text = $sformatf("no bundle after stream byte %0d (%0d bytes received)", from, stream.size());
      fail($sformatf("%s: %s, expected %s for R = %0d", label, text, wanted, bundle.retire_edge));
      return 1'b0;
    end
    text = describe(records[0]);
    if (!records[0].align || !records[0].sync || records[0].overflow != overflow
        || records[0].address != bundle.address) begin
      fail($sformatf("%s: first bundle after stream byte %0d is %s, expected %s %h for R = %0d", label, from,
                     text, wanted, bundle.address, bundle.retire_edge));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  // Eight-lane bundles of ISA 1 after a restart, one at every edge, until
  // the write count stops with bundles still coming. Behind a stalled ATB
  // the FIFO and the two-word output buffer hold 16 x FIFO_WORDS + 32 bytes.
  task automatic fill_until_overflow(bit isa = 1'b1);
    longint last = written();
    int     still = 0;
    longint next;
    send(edge_count + 2, lanes_bundle(8, isa, 1'b1));
    next = edge_count + 3;
    for (int i = 0; i < 40000 && still < 24; i++) begin
      send(next, lanes_bundle(8, isa));
      next++;
      @(tick);
      still = (written() == last && written() > 0) ? still + 1 : 0;
      last  = written();
    end
    wait_edges(8);
    if (written() != FIFO_BYTES + BUFFER_BYTES)
      setup_fail($sformatf("the fill stopped at %0d bytes written, expected %0d", written(),
                           FIFO_BYTES + BUFFER_BYTES));
    note($sformatf("FIFO full at %0d bytes written", written()));
  endtask

  // ==========================================================================
  // Fault 1: overflow restart owed at a core reset
  // ==========================================================================
  // The FIFO overflows behind a stalled ATB and drains while the core is in
  // reset. The restart after the release must carry ALIGN and SYNC alone.
  task automatic case_drained();
    longint   release_edge;
    longint   drained;
    bit [3:0] status;
    string    text;

    configure(1'b1, 4'hF, 0);
    ready_level = 1'b0;
    fill_until_overflow();
    wait_edges(24);
    status_read(status);
    if (!status[1])
      setup_fail("OVERFLOWED read 0 after the FIFO overflowed");

    core_reset_at(edge_count + 2, reset_min);
    core_high_from = NEVER;
    wait_edge(core_low_from + 40);
    ready_level = 1'b1;
    drained = written();
    while (stream.size() < drained && edge_count < core_low_from + 16 * drained)
      @(tick);
    wait_edges(40);
    if (stream.size() != drained)
      setup_fail($sformatf("%0d of %0d bytes drained in the core reset", stream.size(), drained));
    core_high_from = edge_count + 2;
    release_edge   = core_high_from;
    note($sformatf("core reset from edge %0d to %0d, FIFO drained", core_low_from, release_edge));

    send(release_edge + 2, lanes_bundle(4, 1'b1, 1'b1));
    wait_edge(release_edge);
    status_watch(release_edge + 200, 1'b0, "after the release of the core reset");
    flush("restart after the core reset");
    drain(8);
    if (check_restart("restart after the core reset", drained, sent[$], 1'b0, text))
      note($sformatf("R = %0d: %s", sent[$].retire_edge, text));
  endtask

  // An ATB reset that ends after the core reset owes an overflow restart
  // while trace is off, then a second core reset with the ATB running
  task automatic case_atb_late();
    longint   first_release;
    longint   release_edge;
    longint   from;
    bit [3:0] status;
    string    text;

    configure(1'b0, 4'hF, 0);
    core_reset_at(edge_count + 2, reset_min);
    first_release = core_high_from;
    atb_reset_at(core_low_from, reset_min + 15);
    wait_edge(atb_high_from);
    wait_edges(100);
    status_read(status);
    if (!status[1])
      setup_fail("OVERFLOWED read 0 after an ATB reset that ended 15 edges after the core reset");
    note($sformatf("core released at edge %0d, ATB at %0d, OVERFLOWED %0d", first_release, atb_high_from,
                   status[1]));

    from = stream.size();
    core_reset_now(release_edge);
    note($sformatf("second core reset from edge %0d to %0d", core_low_from, release_edge));
    status_watch(release_edge + 800, 1'b0, "after the release of the second core reset");

    configure(1'b1, 4'hF, 0);
    send(edge_count + 2, lanes_bundle(1, 1'b0, 1'b1));
    for (int i = 0; i < 6; i++)
      send(edge_count + 4 + 2 * i, lanes_bundle(1, 1'b0));
    wait_edges(40);
    status_watch(edge_count + 100, 1'b0, "after trace was enabled");
    flush("bundles after trace on");
    drain(8);
    if (check_restart("restart after the second core reset", from + 16, sent[$-6], 1'b0, text))
      note($sformatf("R = %0d: %s", sent[$-6].retire_edge, text));
  endtask

  // Trace disabled while the overflow wait holds the restart, so it stays
  // pending, then a core reset and trace on again
  task automatic case_trace_off();
    longint   release_edge;
    longint   drained;
    bit [3:0] status;
    string    text;

    configure(1'b1, 4'hF, 0);
    ready_level = 1'b0;
    fill_until_overflow(1'b0);
    for (int i = 0; i < 4; i++)
      send(edge_count + 2 + 4 * i, lanes_bundle(1, 1'b0));
    wait_edges(24);
    write_and_copy(ADDR_CTRL, 32'd0, status);
    if (!status[1])
      setup_fail("OVERFLOWED read 0 in the overflow wait");
    ready_level = 1'b1;
    drained = written();
    while (stream.size() < drained && edge_count < 20 * drained)
      @(tick);
    wait_edges(40);
    if (stream.size() != drained)
      setup_fail($sformatf("%0d of %0d bytes drained with trace off", stream.size(), drained));

    core_reset_now(release_edge);
    note($sformatf("trace off in the overflow wait, core reset from edge %0d to %0d", core_low_from, release_edge));
    status_watch(release_edge + 400, 1'b0, "after the release of the core reset");
    configure(1'b1, 4'hF, 0);
    send(edge_count + 2, lanes_bundle(1, 1'b0, 1'b1));
    for (int i = 0; i < 4; i++)
      send(edge_count + 4 + 2 * i, lanes_bundle(1, 1'b0));
    wait_edges(40);
    flush("bundles after trace on");
    drain(8);
    status_watch(edge_count + 40, 1'b0, "after the restart");
    if (check_restart("restart after the core reset", drained + 16, sent[$-4], 1'b0, text))
      note($sformatf("R = %0d: %s", sent[$-4].retire_edge, text));
  endtask

  // An ATB reset whose overflow restart stays owed, as EL_FILTER filters
  // every bundle, then a core reset
  task automatic case_filtered();
    longint   release_edge;
    longint   from;
    bit [3:0] status;
    string    text;
    bit       traffic = 1'b1;

    configure(1'b1, 4'h0, 0);
    send(edge_count + 2, lanes_bundle(2, 1'b0, 1'b1));
    fork
      begin
        bit restart = 1'b0;
        while (traffic) begin
          if (in_window(edge_count + 2, core_low_from, core_high_from + 1))
            restart = 1'b1;
          else begin
            send(edge_count + 2, lanes_bundle(2, 1'b0, restart));
            restart = 1'b0;
          end
          wait_edges(4);
        end
      end
    join_none

    wait_edges(40);
    atb_reset_now();
    wait_edges(60);
    status_read(status);
    if (!status[1])
      setup_fail("OVERFLOWED read 0 after an ATB reset alone");
    from = stream.size();
    wait_edges(100);

    core_reset_now(release_edge);
    note($sformatf("ATB reset released at edge %0d, core reset from edge %0d to %0d, every bundle filtered",
                   atb_release_edge, core_low_from, release_edge));
    status_watch(release_edge + 1200, 1'b0, "after the release of the core reset, every bundle filtered");
    traffic = 1'b0;
    wait_edges(8);

    configure(1'b1, 4'hF, 0);
    send(edge_count + 2, lanes_bundle(1, 1'b0, 1'b1));
    for (int i = 0; i < 4; i++)
      send(edge_count + 4 + 2 * i, lanes_bundle(1, 1'b0));
    wait_edges(40);
    flush("bundles after EL_FILTER 0xF");
    drain(8);
    status_watch(edge_count + 40, 1'b0, "after the restart");
    if (check_restart("restart after the core reset", from + 16, sent[$-4], 1'b0, text))
      note($sformatf("R = %0d: %s", sent[$-4].retire_edge, text));
  endtask

  // ==========================================================================
  // Fault 2: core reset at the edge of a PAD close
  // ==========================================================================
  // Each round sends a restart and BLOCKs up to a partial word of offset o
  // and lets the idle time-out or a flush ask for its close. Round 0 finds
  // the edge of that close, and rounds 1 to 8 start a core reset from seven
  // edges before it to that edge, so the packer's first enc_clk edge in
  // reset meets the close in one of them at either phase. Every round must
  // leave the prefix, ALIGN and PAD to the end of its word (after the PAD of
  // a close made first), then the next restart.
  typedef struct {
    longint prefix_end;
    longint first_low;
    int     offset_edges;
    int     next_bundle;
  } round_t;

  task automatic case_close();
    bit       by_flush = close_kind == "flush";
    longint   answers;
    int       blocks;
    longint   release_edge;
    longint   start;
    longint   first;
    longint   close_edge = -1;
    longint   close_offset_edges = 0;
    round_t   rounds [$];

    if (close_offset % 4 != 3 || close_offset > 15 || !(close_kind inside {"timeout", "flush"})) begin
      setup_fail($sformatf("offset %0d or close %s not supported", close_offset, close_kind));
      return;
    end
    blocks = ((close_offset - 7 + 16) % 16) / 4;
    configure(1'b1, 4'hF, by_flush ? 0 : 8);
    core_reset_now(release_edge);

    for (int round = 0; round <= 8; round++) begin
      round_t entry;
      wait_edges(4);
      start = written();
      first = next_edge_with_phase(edge_count + 8, 1);
      send(first, lanes_bundle(8, 1'b1, 1'b1));
      for (int i = 1; i <= blocks; i++)
        send(first + i, lanes_bundle(8, 1'b1));
      entry.prefix_end = start + 39 + 4 * blocks;
      answers = afready_count;
      if (by_flush)
        afvalid_from = first + 24;

      if (round == 0) begin
        for (longint n = first; n < first + 600 && close_edge < 0; n++) begin
          wait_edge(n);
          if (written_at(n) > entry.prefix_end)
            close_edge = n;
        end
        if (close_edge < 0 || written_at(close_edge - 1) != entry.prefix_end
            || written_at(close_edge) != entry.prefix_end + 16 - close_offset) begin
          setup_fail($sformatf("no %s close of %0d PAD after stream byte %0d", close_kind, 16 - close_offset,
                               entry.prefix_end));
          return;
        end
        close_offset_edges = close_edge - first;
        note($sformatf("%s close written at R + %0d", close_kind, close_offset_edges));
        entry.offset_edges = 99;
        entry.first_low    = -1;
        core_reset_now(release_edge);
      end else begin
        entry.offset_edges = round - 8;
        entry.first_low    = first + close_offset_edges + entry.offset_edges;
        core_reset_at(entry.first_low, reset_min);
        release_edge = core_high_from;
        wait_edge(release_edge);
      end
      if (by_flush) begin
        longint limit = atb_cycle + FLUSH_LIMIT;
        while (afready_count == answers && atb_cycle < limit)
          @(tick);
        if (afready_count == answers)
          fail($sformatf("round %0d: no atb_afready within %0d atb_clk cycles of the flush", round, FLUSH_LIMIT));
      end
      entry.next_bundle = sent.size();
      rounds.push_back(entry);
    end

    wait_edges(4);
    send(edge_count + 2, lanes_bundle(8, 1'b1, 1'b1));
    wait_edges(40);
    flush("after the last round");
    drain(8);

    foreach (rounds[i])
      check_close_round(rounds[i], i);
    note($sformatf("%0d rounds, core reset from close - 7 to close", rounds.size() - 1));
  endtask

  // Prefix end P, PAD of a close to the end of its word if one came first,
  // then ALIGN at byte s and PAD to the end of the word in which it ends
  // (port behaviour, section 4.5), then the next restart
  function automatic void check_close_round(round_t round, int index);
    longint p = round.prefix_end;
    longint at = p;
    int     pads = 0;
    int     offset;
    int     need;
    string  where;
    sent_t  next = sent[round.next_bundle];

    where = (round.first_low < 0) ? "round 0 after its close"
          : $sformatf("round %0d, core_rst_n first low at close %0d", index, round.offset_edges);
    while (at < stream.size() && stream[at] == HDR_PAD && !align_at(at)) begin
      pads++;
      at++;
    end
    if (!align_at(at) || (at + ALIGN_BYTES < stream.size() && stream[at + ALIGN_BYTES] inside {HDR_SYNC, HDR_OVERFLOW})) begin
      fail($sformatf("%s: no ALIGN of the core reset close after stream byte %0d: %0d PAD, then %s", where, p, pads,
                     bytes_text(at, 16)));
      return;
    end
    if (pads != 0 && (p % 16 == 0 || at % 16 != 0)) begin
      fail($sformatf("%s: %0d PAD from stream byte %0d, which do not end its word, before ALIGN", where, pads, p));
      return;
    end
    offset = int'(at % 16);
    need   = (offset <= 3) ? 3 - offset : 19 - offset;
    for (int i = 0; i < need; i++)
      if (stream[at + ALIGN_BYTES + i] != HDR_PAD) begin
        fail($sformatf("%s: ALIGN at stream byte %0d not followed by %0d PAD: %s", where, at, need,
                       bytes_text(at + ALIGN_BYTES, need)));
        return;
      end
    at += ALIGN_BYTES + need;
    if (!align_at(at) || at + ALIGN_BYTES + 9 > stream.size() || stream[at + ALIGN_BYTES] != HDR_SYNC) begin
      fail($sformatf("%s: close ends at stream byte %0d, then %s, expected the restart's ALIGN SYNC", where, at,
                     bytes_text(at, 16)));
      return;
    end
    for (int b = 0; b < 8; b++)
      if (stream[at + ALIGN_BYTES + 1 + b] != next.address[8*b +: 8]) begin
        fail($sformatf("%s: SYNC at stream byte %0d is not the restart of R = %0d", where, at + ALIGN_BYTES,
                       next.retire_edge));
        return;
      end
  endfunction

  // ==========================================================================
  // Fault 3: sync request at the core release
  // ==========================================================================
  // Release at each phase, a restart of three lanes at R = release + 1 with
  // its forced SYNC, one request sampled at each atb_clk edge A from the
  // release edge to 12 edges after it, then two-lane bundles every 9 edges
  // from release + 10. Port behaviour, section 4.3, gives the answer.
  typedef struct {
    longint release_edge;
    longint request;
    int     first_bundle;
  } request_round_t;

  task automatic case_syncreq();
    request_round_t rounds [$];
    longint         release_edge;

    configure(1'b1, 4'hF, 0);
    for (int phase = 0; phase < 4; phase++) begin
      longint candidates [$];
      release_edge = next_edge_with_phase(edge_count + 8 + reset_min, phase);
      for (longint n = release_edge; n <= release_edge + 12; n++)
        if (phase_at(n) == 0)
          candidates.push_back(n - release_edge);
      foreach (candidates[k]) begin
        request_round_t round;
        release_edge       = next_edge_with_phase(edge_count + 8 + reset_min, phase);
        round.release_edge = release_edge;
        round.request      = release_edge + candidates[k];
        round.first_bundle = sent.size();
        core_reset_at(release_edge - reset_min, reset_min);
        syncreq_edge = round.request;
        send(release_edge + 1, lanes_bundle(3, 1'b0, 1'b1));
        for (int i = 0; i < 6; i++)
          send(release_edge + 10 + 9 * i, lanes_bundle(2, 1'b0));
        rounds.push_back(round);
        wait_edge(release_edge + 10 + 9 * 5 + 30);
      end
    end
    syncreq_edge = -1;
    core_reset_now(release_edge);
    wait_edges(8);
    flush("after the last round");
    drain(8);

    foreach (rounds[i])
      check_request_round(rounds[i]);
    note($sformatf("%0d rounds, requests from the release edge to release + 12", rounds.size()));
  endtask

  function automatic void check_request_round(request_round_t round);
    record_t records [$];
    int      found = -1;
    int      answer = -1;
    longint  a = round.request;
    longint  due_by;
    string   where = $sformatf("release at edge %0d, request at A = release + %0d", round.release_edge,
                               a - round.release_edge);

    decode(0, records);
    foreach (records[k])
      if (records[k].sync && records[k].address == sent[round.first_bundle].address && found < 0)
        found = k;
    if (found < 0 || found + 7 > records.size()) begin
      fail($sformatf("%s: restart of R = %0d and its 6 bundles not in the stream", where,
                     sent[round.first_bundle].retire_edge));
      return;
    end
    if (!records[found].align || records[found].overflow)
      fail($sformatf("%s: restart of R = %0d is %s, expected ALIGN SYNC", where, sent[round.first_bundle].retire_edge,
                     describe(records[found])));

    // The forced SYNC answers when R >= A - 4, another when R >= A - 5
    if (sent[round.first_bundle].retire_edge >= a - 4)
      answer = 0;
    for (int i = 1; i < 7 && answer < 0; i++) begin
      sent_t bundle = sent[round.first_bundle + i];
      if (records[found + i].sync && bundle.retire_edge >= a - 5)
        answer = i;
      else if (records[found + i].sync)
        fail($sformatf("%s: SYNC on R = %0d, before A - 5 with no cause", where, bundle.retire_edge));
    end
    due_by = -1;
    for (int i = 1; i < 7 && due_by < 0; i++)
      if (sent[round.first_bundle + i].retire_edge >= a + 2)
        due_by = i;
    if (answer < 0 || (due_by >= 0 && answer > due_by)) begin
      fail($sformatf("%s: no SYNC on R = %0d, the first emitted bundle at or after A + 2, %s", where,
                     sent[round.first_bundle + due_by].retire_edge, describe(records[found + due_by])));
      return;
    end
    for (int i = answer + 1; i < 7; i++)
      if (records[found + i].sync)
        fail($sformatf("%s: second SYNC on R = %0d after the answer on R = %0d", where,
                       sent[round.first_bundle + i].retire_edge, sent[round.first_bundle + answer].retire_edge));
  endfunction

  // ==========================================================================
  // Fault 4: clk_align hold at the core release, ATB reset ending after it
  // ==========================================================================
  // Both resets low together for the minimum length. The pulse falls at the
  // release edge or the next one with clk_phase at p before it, and the ATB
  // reset ends after the first atb_clk edge after the core release. The
  // first restart after the ATB release must carry OVERFLOW (port
  // behaviour, section 8.4), and OVERFLOWED must read 1 (section 7.3).
  task automatic case_align_hold();
    configure(1'b1, 4'hF, 0);
    for (int pulse_offset = 0; pulse_offset < 2; pulse_offset++)
      for (int p = 0; p < 4; p++)
        align_round(pulse_offset, p);
  endtask

  task automatic align_round(int pulse_offset, int p);
    longint   pulse_edge;
    longint   release_edge;
    longint   low_edge;
    longint   from;
    int       holds = held_edges.size();
    bit [3:0] status;
    string    where;

    pulse_edge   = next_edge_with_phase(edge_count + 8 + reset_min, (p + 1) % 4);
    release_edge = pulse_edge - pulse_offset;
    core_reset_at(release_edge - reset_min, reset_min);
    atb_reset_at(release_edge - reset_min, 0);
    atb_high_from = NEVER;
    atb_release_after_core = 1'b1;
    align_plan[pulse_edge] = 1'b1;
    send(release_edge + 1, lanes_bundle(1, 1'b0, 1'b1));
    for (longint n = release_edge + 2; n < release_edge + 60; n++)
      if (rng.chance(500))
        send(n, lanes_bundle(1 + int'(rng.below(2)), 1'b0));
    if (verbose)
      $display("%0d round: pulse %0d release %0d phase %0d", edge_count, pulse_edge, release_edge, phase_now);
    wait_edge(release_edge + 2);
    while (atb_release_after_core)
      @(tick);
    low_edge = atb_low_edges[$];
    wait_edge(atb_high_from + 8);
    from = atb_release_index;
    wait_edge(release_edge + 80);
    flush("after the ATB release");
    while ($realtime < atb_late_low_time + 10 * hclk_period)
      @(tick);
    status_read(status);

    where = $sformatf("pulse at release + %0d with clk_phase %0d, core released at edge %0d, atb_clk edge %0d sampled atb_rst_n low, ATB released at %0d, %0d held edges",
                      pulse_offset, p, release_edge, low_edge, atb_release_edge, held_edges.size() - holds);
    if (atb_release_edge - release_edge <= 4) begin
      note($sformatf("%s: releases within 4 edges, either outcome", where));
      return;
    end
    if (!status[1])
      fail($sformatf("%s: OVERFLOWED read 0 after the ATB reset ended", where));
    begin
      record_t records [$];
      decode(first_align(from), records);
      if (records.size() == 0)
        fail($sformatf("%s: no bundle after the ATB release, expected ALIGN OVERFLOW SYNC", where));
      else if (!records[0].align || !records[0].sync || !records[0].overflow)
        fail($sformatf("%s: first restart after the ATB release is %s, expected ALIGN OVERFLOW SYNC", where,
                       describe(records[0])));
      else
        note($sformatf("p %0d pulse +%0d: %s", p, pulse_offset, describe(records[0])));
    end
  endtask

  // ==========================================================================
  // Fault 5: ATB reset while an overflow restart is owed
  // ==========================================================================
  task automatic case_atb_twice();
    bit [3:0] status;

    configure(1'b0, 4'hF, 0);
    atb_reset_now();
    wait_edges(80);
    status_read(status);
    if (status[1:0] != 2'b10)
      setup_fail($sformatf("STATUS 0x%0h after the first ATB reset, expected 0x2", status));
    write_and_copy(ADDR_STATUS, 32'h2, status);
    status_read(status);
    if (status[1:0] != 2'b00)
      setup_fail($sformatf("STATUS 0x%0h after the clear with trace off, expected 0x0", status));
    wait_edges(100);

    atb_reset_now();
    note($sformatf("second ATB reset from edge %0d to %0d", atb_low_from, atb_high_from));
    while ($realtime < atb_first_low_time + 20 * hclk_period)
      @(tick);
    status_read(status);
    if (status[1:0] != 2'b10)
      fail($sformatf("STATUS 0x%0h after the second ATB reset with the restart owed, expected 0x2 (OVERFLOWED read %0d)",
                     status, status[1]));
    else
      note("STATUS 0x2 after the second ATB reset");
  endtask

  task automatic case_full_filtered();
    bit [3:0] status;
    bit       traffic = 1'b1;

    configure(1'b1, 4'hF, 0);
    ready_level = 1'b0;
    fill_until_overflow();
    write_and_copy(ADDR_EL_FILTER, 32'h0, status);
    fork
      while (traffic) begin
        send(edge_count + 2, lanes_bundle(2, 1'b1));
        wait_edges(4);
      end
    join_none
    wait_edges(100);
    write_and_copy(ADDR_STATUS, 32'h2, status);
    status_read(status);
    if (status[1])
      setup_fail("OVERFLOWED read 1 after a clear with every bundle filtered");

    atb_reset_now();
    ready_level = 1'b1;
    note($sformatf("ATB reset from edge %0d to %0d with %0d bytes unread", atb_low_from, atb_high_from,
                   written() - stream.size()));
    while ($realtime < atb_first_low_time + 20 * hclk_period)
      @(tick);
    status_read(status);
    traffic = 1'b0;
    if (!status[1])
      fail("OVERFLOWED read 0 after an ATB reset discarded a full FIFO with the restart owed");
  endtask

  // ==========================================================================
  // Fault 6: clear of OVERFLOWED just before ahb_rst_n
  // ==========================================================================
  // An ATB reset sets OVERFLOWED and its restart is delivered. A clear ends
  // its data phase at H0, and ahb_rst_n falls a delay after an hclk edge so
  // that H0 + 1, H0 + 2 or H0 + 3 first samples it low. Eight delays an
  // eighth of a core_clk period apart move the fall across the cycle, all
  // well within the 2.5 ns input budget.
  task automatic case_clear_ahb_reset();
    for (int first = 1; first <= 3; first++)
      for (int step = 0; step < 8; step++)
        clear_round(first, 20 + step * period_ps / 8);
    note($sformatf("24 rounds, first low at H0 + 1 to H0 + 3, falls from 20 to %0d ps after the hclk edge",
                   20 + 7 * period_ps / 8));
  endtask

  task automatic clear_round(int first, int delay_ps);
    bit [3:0] status;
    bit [31:0] rdata;
    bit       traffic = 1'b1;
    longint   from;
    realtime  fall;
    int       into_cycle;
    string    where;

    configure(1'b1, 4'hF, 0);
    send(edge_count + 2, lanes_bundle(1, 1'b0, 1'b1));
    fork
      while (traffic) begin
        send(edge_count + 4, lanes_bundle(1, 1'b0));
        wait_edges(4);
      end
    join_none
    wait_edges(40);
    atb_reset_now();
    from = stream.size();
    wait_edges(60);
    traffic = 1'b0;
    wait_edges(8);
    flush("after the ATB reset");
    begin
      record_t records [$];
      decode(first_align(from), records);
      if (records.size() == 0 || !records[0].overflow)
        setup_fail("overflow restart after the ATB reset not delivered");
    end
    wait_edges(80);
    status_read(status);
    if (!status[1])
      setup_fail("OVERFLOWED read 0 after an ATB reset");

    // Clear, then the reset from a delay after H0 + first - 1
    ahb_access(1'b1, ADDR_STATUS, 32'h2, rdata);
    fall = data_end_time + (first - 1) * hclk_period + delay_ps * 1ps;
    #(fall - $realtime);
    ahb_rst_n = 1'b0;
    into_cycle = int'(($realtime - last_rise) / 1ps);
    repeat (10) @(posedge hclk);
    @(negedge hclk);
    ahb_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    status_read(status);
    where = $sformatf("clear ending at H0, ahb_rst_n falling %0d ps after H0 + %0d (%0d ps into the core_clk cycle), first sampled low at H0 + %0d",
                      delay_ps, first - 1, into_cycle, first);
    if (status[1:0] != 2'b00)
      fail($sformatf("%s: STATUS 0x%0h after the AHB reset, expected 0x0 (OVERFLOWED read %0d)", where, status, status[1]));
  endtask

  // ==========================================================================
  // Edge times
  // ==========================================================================
  // Both clocks run from fixed start times, so the edge before any time is
  // known ahead and a transfer can be planned against a core_clk edge.
  localparam int HCLK_PS = 5015;

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic longint core_edge_ps(longint n);
    return 1 + core_low_ps + (n - 1) * period_ps;
  endfunction

  function automatic longint hclk_edge_ps(longint m);
    return hclk_start_ps + (m - 1) * HCLK_PS;
  endfunction

  // Edges at or before a time
  function automatic longint core_edges_by(longint t);
    return (t < core_edge_ps(1)) ? 0 : (t - core_edge_ps(1)) / period_ps + 1;
  endfunction

  function automatic longint hclk_edges_by(longint t);
    return (t < hclk_start_ps) ? 0 : (t - hclk_start_ps) / HCLK_PS + 1;
  endfunction

  task automatic wait_until_ps(longint t);
    longint now = now_ps();
    if (t > now)
      #((t - now) * 1ps);
  endtask

  // ==========================================================================
  // Clear of OVERFLOWED beside a held-back bundle
  // ==========================================================================
  // The FIFO stays full behind a stalled ATB with the overflow restart owed,
  // so every traced bundle is held back and lost whole. A placement sends one
  // bundle at R after a quiet spell and ends the data phase of a clear at
  // H0, the hclk edge that follows core_clk edge R + d. The distance H0 - R
  // is judged as a time in core_clk periods, d and a fraction; a time of
  // exactly 11 or 64 periods may count on either side (port behaviour 7.3).
  localparam int CLEAR_QUIET    = 96;
  localparam int CLEAR_NEAREST  = 6;
  localparam int CLEAR_FARTHEST = 16;
  localparam int CLEAR_FAR      = 70;
  localparam int CLEAR_PHASES   = 8;
  localparam int CLEAR_LIMIT    = 11;
  localparam int CLEAR_OPEN_TO  = 64;
  localparam int CLEAR_LATER    = 6;

  int clear_reached [int];
  int clear_ones;
  int clear_zeros;
  int clear_open;
  int clear_misses;

  task automatic case_clear_window();
    bit [3:0] status;
    longint   full;
    longint   last_loss;
    string    text;

    configure(1'b1, 4'hF, 0);
    ready_level = 1'b0;
    fill_until_overflow();
    wait_edges(24);
    status_read(status);
    if (!status[1])
      setup_fail("OVERFLOWED read 0 after the FIFO overflowed");
    full      = written();
    last_loss = sent[$].retire_edge;

    for (int phase = 0; phase < CLEAR_PHASES; phase++) begin
      for (int distance = CLEAR_NEAREST; distance <= CLEAR_FARTHEST; distance++)
        window_round(distance, 1'b1, phase, full, last_loss);
      window_round(CLEAR_FAR, 1'b1, phase, full, last_loss);
      window_round(CLEAR_FAR, 1'b0, phase, full, last_loss);
    end
    for (int whole = CLEAR_LIMIT - 1; whole <= CLEAR_LIMIT; whole++)
      if (!clear_reached.exists(whole))
        fail($sformatf("no placement with H0 - R from %0d to %0d core_clk cycles", whole, whole + 1));

    // The restart after the drain must carry OVERFLOW, which shows that every
    // placement was made in the overflow wait
    ready_level = 1'b1;
    begin
      longint start = edge_count;
      while (stream.size() < full && edge_count < start + 16 * full)
        @(tick);
    end
    wait_edges(40);
    if (stream.size() != full)
      setup_fail($sformatf("%0d of %0d bytes drained after the placements", stream.size(), full));
    send(edge_count + 2, lanes_bundle(2, 1'b0, 1'b1));
    wait_edges(40);
    flush("restart after the placements");
    drain(8);
    if (check_restart("setup: restart after the placements", full, sent[$], 1'b1, text))
      note($sformatf("R = %0d: %s", sent[$].retire_edge, text));
    note($sformatf("%0d placements read 1 as expected, %0d read 0 as expected, %0d not judged, %0d misses",
                   clear_ones, clear_zeros, clear_open, clear_misses));
  endtask

  task automatic window_round(int distance, bit with_bundle, int phase, longint full, ref longint last_loss);
    bit [3:0] prior;
    bit [3:0] first;
    bit [3:0] later;
    longint   earliest;
    longint   start;
    longint   m;
    longint   n;
    longint   retire;
    longint   offset;
    longint   seen;
    longint   h0_ps;
    int       measured;
    int       expected;
    real      cycles;
    string    where;
    string    verdict;

    status_read(prior);
    earliest = last_loss + CLEAR_QUIET;
    if (earliest < edge_count + 8)
      earliest = edge_count + 8;

    // First H0 far enough ahead whose offset after core_clk edge n is in
    // the phase, an eighth of the core_clk cycle, and 20 ps clear of an edge
    start = hclk_edges_by(now_ps()) + 3;
    for (m = start; m < start + 1000; m++) begin
      n      = core_edges_by(hclk_edge_ps(m));
      offset = hclk_edge_ps(m) - core_edge_ps(n);
      if (n - distance >= earliest && offset >= 20 && offset <= period_ps - 20
          && offset * CLEAR_PHASES / period_ps == phase)
        break;
    end
    if (m == start + 1000) begin
      setup_fail($sformatf("no hclk edge at phase %0d within 1000 cycles", phase));
      return;
    end
    h0_ps  = hclk_edge_ps(m);
    retire = n - distance;
    if (with_bundle) begin
      send(retire, lanes_bundle(2, 1'b0));
      last_loss = retire;
    end

    // Clear with its address sampled at m - 1, so that its data phase ends
    // at m with no wait state
    wait_until_ps(hclk_edge_ps(m - 2) + 100);
    reg_write(ADDR_STATUS, 32'h2);
    seen     = edge_count;
    measured = int'(seen - last_loss);
    cycles   = real'(longint'(data_end_time / 1ps) - core_edge_ps(last_loss)) / real'(period_ps);
    if (longint'(data_end_time / 1ps) != h0_ps || seen != n)
      setup_fail($sformatf("clear planned to end at %0d ps after edge %0d ended at %0d ps after edge %0d", h0_ps, n,
                           longint'(data_end_time / 1ps), seen));
    wait_copy(first);
    repeat (CLEAR_LATER) @(negedge hclk);
    status_read(later);
    if (written() != full)
      setup_fail($sformatf("%0d bytes written in the overflow wait", written() - full));

    // Port behaviour, section 7.3, with H0 - n as the time n periods before H0
    if (!with_bundle || cycles > real'(CLEAR_OPEN_TO))
      expected = 0;
    else if (cycles < real'(CLEAR_LIMIT))
      expected = 1;
    else
      expected = -1;

    where = with_bundle ? $sformatf("H0 - R = %0d (%.2f core_clk cycles)", measured, cycles)
                        : $sformatf("no bundle, last loss at H0 - %0d (%.2f core_clk cycles)", measured, cycles);
    if (expected < 0) begin
      verdict = "not judged, 0 or 1";
      clear_open++;
    end else if (first[1] == expected && later[1] == expected) begin
      verdict = "PASS";
      if (expected == 1)
        clear_ones++;
      else
        clear_zeros++;
    end else begin
      verdict = "FAIL";
      clear_misses++;
      fail($sformatf("%s, phase %0d: OVERFLOWED read %0d after the copy and %0d %0d hclk cycles later, expected %0d",
                     where, phase, first[1], later[1], CLEAR_LATER, expected));
    end
    if (with_bundle)
      clear_reached[int'($floor(cycles))]++;
    $display("PLACEMENT %s: %s, R = %0d, H0 %0d ps after edge %0d, phase %0d, OVERFLOWED %0d before, %0d after the copy, %0d later, expected %s: %s",
             case_name, where, last_loss, offset, n, phase, prior[1], first[1], later[1],
             expected < 0 ? "0 or 1" : $sformatf("%0d", expected), verdict);
  endtask

  // ==========================================================================
  // First STATUS read after core and ATB resets released in turn
  // ==========================================================================
  // Both resets fall at one edge, the core reset lasts its minimum and ends
  // at Rel, and the ATB reset ends a gap later. H1 is the first hclk edge
  // after Rel, and the phase sets how long after Rel it comes, in eighths of
  // an hclk cycle.
  localparam int FIRST_READ_PHASES = 8;
  localparam int FIRST_READ_COUNT  = 12;
  localparam int FIRST_READ_SET    = 8;

  int first_read_rounds;
  int first_read_misses;

  task automatic case_first_read();
    int gaps [5] = '{6, 12, 24, 48, 96};

    configure(1'b1, 4'hF, 0);
    foreach (gaps[g])
      for (int phase = 0; phase < FIRST_READ_PHASES; phase++)
        first_read_round(gaps[g], phase);
    note($sformatf("%0d rounds, gaps 6 to 96 edges at %0d phases, %0d misses", first_read_rounds, FIRST_READ_PHASES,
                   first_read_misses));
  endtask

  task automatic first_read_round(int gap, int phase);
    bit [3:0] status;
    bit       prior;
    bit       values [FIRST_READ_COUNT];
    longint   after_ps [FIRST_READ_COUNT];
    longint   low;
    longint   high;
    longint   start;
    longint   m;
    longint   release_edge;
    longint   release_ps;
    longint   h1_ps;
    longint   atb_gap;
    int       misses = 0;
    int       judged_from = -1;
    string    reads = "";
    string    where;

    // OVERFLOWED set before the resets, by an ATB reset alone where needed
    status_read(status);
    if (!status[1]) begin
      atb_reset_now();
      wait_edges(80);
      status_read(status);
      if (!status[1])
        setup_fail("OVERFLOWED read 0 after an ATB reset alone");
    end
    prior = status[1];

    // Rel, with H1 between low and high after it
    low  = phase * HCLK_PS / FIRST_READ_PHASES;
    high = (phase + 1) * HCLK_PS / FIRST_READ_PHASES;
    if (low < 20)
      low = 20;
    start = hclk_edges_by(now_ps() + longint'(reset_min + 24) * period_ps) + 1;
    for (m = start; m < start + 1000; m++) begin
      release_edge = core_edges_by(hclk_edge_ps(m) - low);
      if (hclk_edge_ps(m) - core_edge_ps(release_edge) < high)
        break;
    end
    if (m == start + 1000) begin
      setup_fail($sformatf("no core_clk edge at phase %0d within 1000 hclk cycles", phase));
      return;
    end
    h1_ps      = hclk_edge_ps(m);
    release_ps = core_edge_ps(release_edge);
    core_reset_at(release_edge - reset_min, reset_min);
    atb_reset_at(release_edge - reset_min, reset_min + gap);

    // Reads back to back, the first with its address sampled at H1
    wait_until_ps(h1_ps - HCLK_PS + 100);
    for (int i = 0; i < FIRST_READ_COUNT; i++) begin
      status_read(status);
      values[i]   = status[1];
      after_ps[i] = longint'(address_time / 1ps) - release_ps;
      reads       = {reads, $sformatf(" %0d", status[1])};
    end
    wait_edge(atb_high_from + 8);
    atb_gap = atb_release_edge - release_edge;
    first_read_rounds++;

    where = $sformatf("gap %0d, phase %0d: core released at edge %0d, ATB at Rel %s %0d, first read sampled %0d ps after Rel",
                      gap, phase, release_edge, atb_gap < 0 ? "-" : "+", atb_gap < 0 ? -atb_gap : atb_gap, after_ps[0]);
    if (after_ps[0] != h1_ps - release_ps || after_ps[0] <= 0 || after_ps[0] > HCLK_PS)
      setup_fail($sformatf("%s, planned at %0d ps, not in the first hclk cycle", where, h1_ps - release_ps));
    if (atb_gap <= 4)
      setup_fail($sformatf("%s: the ATB not released after Rel + 4", where));

    // Port behaviour, section 8.1, then sections 7.3 and 8.4
    if (values[0]) begin
      misses++;
      fail($sformatf("%s: OVERFLOWED read 1 at the first read after the core reset, expected 0", where));
    end
    for (int i = 1; i < FIRST_READ_COUNT; i++) begin
      if (after_ps[i] < FIRST_READ_SET * HCLK_PS)
        continue;
      if (judged_from < 0)
        judged_from = i;
      if (!values[i]) begin
        misses++;
        fail($sformatf("%s: OVERFLOWED read 0 at the read sampled %.2f hclk cycles after Rel, expected 1", where,
                       real'(after_ps[i]) / HCLK_PS));
        break;
      end
    end
    if (judged_from < 0)
      setup_fail($sformatf("%s: no read sampled %0d hclk cycles after Rel", where, FIRST_READ_SET));
    if (misses > 0)
      first_read_misses++;
    $display("ROUND %s: %s, OVERFLOWED %0d before, reads at %.2f + 2k hclk cycles after Rel:%s, judged from %.2f: %s",
             case_name, where, prior, real'(after_ps[0]) / HCLK_PS, reads,
             judged_from < 0 ? 0.0 : real'(after_ps[judged_from]) / HCLK_PS, misses == 0 ? "PASS" : "FAIL");
    wait_edges(40);
  endtask

  // ==========================================================================
  // Power-on
  // ==========================================================================
  // All three resets start asserted, clk_align falls at edge 4 while the
  // core and ATB resets overlap, the ATB reset ends first
  task automatic power_on();
    align_plan[4]  = 1'b1;
    core_low_from  = 0;
    core_high_from = 52;
    atb_low_from   = 0;
    atb_high_from  = 44;
    fork
      begin
        repeat (10) @(negedge hclk);
        ahb_rst_n = 1'b1;
      end
    join_none
    wait_edge(3);
    aligned = 1'b1;
    wait_edge(60);
    while (!ahb_rst_n)
      @(tick);
    write_base = te_sram_monitor_pkg::byte_writes;
    if (atb_release_edge < 0)
      setup_fail("no ATB release at power-on");
  endtask

  // Stops a run that hangs
  initial begin
    #(2ms);
    $display("ERROR watchdog at %0t", $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    #2ps;
    $display("run reset_faults %s seed %0d period %0d ps, %0d FIFO words, core reset minimum %0d cycles",
             case_name, seed, period_ps, FIFO_WORDS, reset_min);
    power_on();

    if (case_name.substr(0, 2) == "f2_")
      case_close();
    else case (case_name)
      "f1_drained":             case_drained();
      "f1_atb_late":            case_atb_late();
      "f1_trace_off":           case_trace_off();
      "f1_filtered":            case_filtered();
      "f3_syncreq":             case_syncreq();
      "f4_align_hold":          case_align_hold();
      "f5_atb_twice":           case_atb_twice();
      "f5_full_filtered":       case_full_filtered();
      "f6_clear_ahb":           case_clear_ahb_reset();
      "clear_window_held_back": case_clear_window();
      "first_read_atb_late":    case_first_read();
      default:                  setup_fail($sformatf("no case %s", case_name));
    endcase

    if (te_sram_monitor_pkg::same_row_collisions > 0)
      fail($sformatf("%0d SRAM edges wrote and read one row", te_sram_monitor_pkg::same_row_collisions));
    if (errors == 0)
      $display("CASE %s: PASS: %s", case_name, seen);
    else
      $display("CASE %s: FAIL: %0d errors, first: %s", case_name, errors, first_error);
    $display("core_clk edges %0d, atb_clk cycles %0d, beats %0d, bytes written %0d", edge_count, atb_cycle, beats,
             written());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
