// ============================================================================
// te_atb.sv : ATB master with two-entry output buffer
// ============================================================================

module te_atb (
  input  logic          atb_clk,
  input  logic          atb_rst_n,
  input  logic          scan_en,
  input  logic [6:0]    config_atb_id,

  // FIFO read side
  input  logic          fetch_valid,
  input  logic [127:0]  fetch_data,
  output logic          fetch_ready,
  output logic          beat,

  // ATB master
  output logic          atb_valid,
  input  logic          atb_ready,
  output logic [127:0]  atb_data,
  output logic [3:0]    atb_bytes,
  output logic [6:0]    atb_id
);

  logic          tail_valid;
  logic [127:0]  tail_data;
  logic [6:0]    trace_id;
  logic [1:0]    occupancy;
  logic          head_load;
  logic          tail_load;

  // --------------------------------------------------------------------------
  // Buffer occupancy
  // --------------------------------------------------------------------------
  assign beat      = atb_valid && atb_ready;
  assign occupancy = {1'b0, atb_valid} + {1'b0, tail_valid} + {1'b0, fetch_valid} - {1'b0, beat};

  // A fetch issued now lands one cycle later, before the next beat is known,
  // so it is allowed only while at most one entry will be held after this edge.
  assign fetch_ready = occupancy <= 2'd1;

  assign head_load = !atb_valid || beat;
  assign tail_load = fetch_valid && !(head_load && !tail_valid);

  always_ff @(posedge atb_clk) begin
    if (!atb_rst_n) begin
      atb_valid  <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      atb_valid  <= occupancy != 2'd0;
      tail_valid <= occupancy == 2'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Payload
  // --------------------------------------------------------------------------
  always_ff @(posedge atb_clk) begin
    trace_id <= config_atb_id;
  end

  logic head_clk;
  logic tail_clk;

  te_clock_gate u_head_gate (
    .clk         (atb_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  te_clock_gate u_tail_gate (
    .clk         (atb_clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    atb_data <= tail_valid ? tail_data : fetch_data;
    atb_id   <= trace_id;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= fetch_data;
  end

  assign atb_bytes = 4'd15;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  fetch_finds_free_entry : assert property (
    @(posedge atb_clk) disable iff (!atb_rst_n)
    !(fetch_valid && atb_valid && tail_valid && !atb_ready)
  );

endmodule
