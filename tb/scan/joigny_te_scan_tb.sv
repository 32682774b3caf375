// ============================================================================
// joigny_te_scan_tb.sv : Scan shift test of the stitched netlist
// ============================================================================

// Shifts a pseudo-random pattern into every chain from scan_in[k] and checks
// that scan_out[k] returns it exactly length_k edges later, inverted where the
// chain's parity is 1. Each chain's length, parity and clock come from
// plusargs: +chain_length_K=N +chain_parity_K=0|1 +chain_clock_K=NAME.
// Every chain is shifted for the longest length plus +extra=N edges (256 by
// default), so each checks at least that many bits after its own flush.
module joigny_te_scan_tb;

  localparam int      CHAINS    = 8;
  localparam realtime PERIOD    = 5ns;
  localparam realtime HCLK_SKEW = 1250ps;
  localparam string   CLOCKS [4] = '{"core_clk", "enc_clk", "atb_clk", "hclk"};

  // With scan_mode at 1 the divided clocks pass core_clk through their gates
  localparam int      CLOCK_PORT [4] = '{0, 0, 0, 1};

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic              core_clk = 1'b0;
  logic              hclk     = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  wire  [1:0]        clk_phase;
  wire               atb_valid;
  wire  [127:0]      atb_data;
  wire  [3:0]        atb_bytes;
  wire  [6:0]        atb_id;
  wire               atb_afready;
  wire  [31:0]       ahb_rdata;
  wire               ahb_readyout;
  wire               ahb_resp;

  // Functional inputs held still, resets released
  // Level under test, named by the design file's defines
`ifndef TE_LITE
  joigny_te dut (
`else
  joigny_te_lite dut (
`endif
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .clk_align    (1'b0),
    .clk_phase    (clk_phase),
    .rt_valid     (8'h0),
    .rt_size      (8'h0),
    .rt_class     (16'h0),
    .rt_taken     (8'h0),
    .rt_excode    (48'h0),
    .rt_restart   (1'b0),
    .rt_target0   (64'h0),
    .rt_target1   (64'h0),
    .rt_vmid      (16'h0),
    .rt_asid      (16'h0),
    .rt_el        (2'h0),
    .rt_ss        (2'h0),
    .rt_isa       (1'b0),
    .ts_value     (64'h0),
    .atb_rst_n    (1'b1),
    .atb_valid    (atb_valid),
    .atb_ready    (1'b0),
    .atb_data     (atb_data),
    .atb_bytes    (atb_bytes),
    .atb_id       (atb_id),
    .atb_afvalid  (1'b0),
    .atb_afready  (atb_afready),
    .atb_syncreq  (1'b0),
    .hclk         (hclk),
    .ahb_rst_n    (1'b1),
    .ahb_sel      (1'b0),
    .ahb_addr     (12'h0),
    .ahb_trans    (2'h0),
    .ahb_write    (1'b0),
    .ahb_size     (3'h0),
    .ahb_wdata    (32'h0),
    .ahb_ready    (1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain description
  // --------------------------------------------------------------------------
  int    length [CHAINS];
  bit    parity [CHAINS];
  int    clock  [CHAINS];
  int    tree   [CHAINS];
  int    extra = 256;
  int    edges;
  int    errors = 0;
  bit    ready = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endfunction

  initial begin
    string name;
    string clock_name;
    int    value;

    void'($value$plusargs("extra=%d", extra));
    if (extra < 32)
      fail($sformatf("+extra=%0d, at least 32 needed", extra));
    edges = 0;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("chain_length_%0d=%%d", k);
      if (!$value$plusargs(name, length[k]) || length[k] < 1)
        fail($sformatf("chain %0d: no +chain_length_%0d", k, k));
      name = $sformatf("chain_parity_%0d=%%d", k);
      if (!$value$plusargs(name, value) || !(value inside {0, 1}))
        fail($sformatf("chain %0d: no +chain_parity_%0d of 0 or 1", k, k));
      parity[k] = value[0];
      name = $sformatf("chain_clock_%0d=%%s", k);
      clock[k] = -1;
      tree[k]  = 0;
      if ($value$plusargs(name, clock_name)) begin
        foreach (CLOCKS[c])
          if (clock_name == CLOCKS[c]) begin
            clock[k] = CLOCK_PORT[c];
            tree[k]  = c;
          end
      end
      if (clock[k] < 0)
        fail($sformatf("chain %0d: no +chain_clock_%0d of a known clock", k, k));
      if (length[k] > edges)
        edges = length[k];
    end
    edges += extra;
    if (errors > 0) begin
      $display("SCAN FAIL: chain description");
      $error("chain description");
      $finish;
    end
    ready = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // 200 MHz each; hclk lags a quarter period so its chain is shifted apart
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(HCLK_SKEW);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Bit i is driven before rising edge i + 1 and reaches scan_out at edge
  // i + length, where it is sampled at the falling edge that follows.
  bit [31:0] lfsr    [CHAINS];
  bit        sent    [CHAINS][$];
  int        edge_count [CHAINS];
  int        checked [CHAINS];
  int        wrong   [CHAINS];
  int        ones    [CHAINS];
  bit        done    [CHAINS];

  function automatic bit next_bit(int k);
    bit feedback;
    feedback = lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0];
    lfsr[k] = {lfsr[k][30:0], feedback};
    return feedback;
  endfunction

  function automatic void drive(int k);
    bit value;
    value = next_bit(k);
    sent[k].push_back(value);
    scan_in[k] = value;
  endfunction

  // Sample what the last edge shifted out, then drive the next bit
  function automatic void shift_edge(int c);
    int   index;
    logic expected;
    for (int k = 0; k < CHAINS; k++) begin
      if (clock[k] != c || done[k])
        continue;
      index = edge_count[k] - length[k];
      if (index >= 0) begin
        expected = sent[k][index] ^ parity[k];
        checked[k]++;
        if (scan_out[k] === 1'b1)
          ones[k]++;
        if (scan_out[k] !== expected) begin
          wrong[k]++;
          if (wrong[k] <= 3)
            fail($sformatf("chain %0d: bit %0d left as %b after edge %0d, expected %b",
                           k, index, scan_out[k], edge_count[k], expected));
        end
      end
      if (edge_count[k] == edges) begin
        done[k] = 1'b1;
        continue;
      end
      drive(k);
      edge_count[k]++;
    end
  endfunction

  initial begin
    wait (ready);
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h9E37_79B9 ^ (32'(k) * 32'h0101_0101);
      edge_count[k] = 0;
    end
    // First bit of each chain before its first rising edge
    for (int k = 0; k < CHAINS; k++) begin
      drive(k);
      edge_count[k] = 1;
    end
  end

  // A clock that starts at 0 may show a falling edge at time 0
  always @(negedge core_clk) if (ready && $time > 0) shift_edge(0);
  always @(negedge hclk)     if (ready && $time > 0) shift_edge(1);

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  function automatic bit all_done();
    foreach (done[k])
      if (!done[k])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    wait (ready);
    do
      @(negedge core_clk or negedge hclk);
    while (!all_done());
    foreach (length[k]) begin
      $display("chain %0d %s length %5d parity %0d: %5d bits checked, %0d ones, %0d wrong",
               k, CLOCKS[tree[k]], length[k], parity[k], checked[k], ones[k], wrong[k]);
      if (checked[k] < extra)
        fail($sformatf("chain %0d: only %0d bits checked", k, checked[k]));
      if (ones[k] == 0 || ones[k] == checked[k])
        fail($sformatf("chain %0d: scan_out never toggled", k));
    end
    if (errors > 0) begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // Stops a run that hangs
  initial begin
    #(1ms);
    $display("SCAN FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
