// ============================================================================
// te_clkgen.sv : Divider phase counter and divided clocks
// ============================================================================

module te_clkgen (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       atb_rst_sync_n,
  input  logic       clk_align,
  input  logic       scan_mode,
  output logic [1:0] phase,
  output logic       phase_advance,
  output logic       enc_clk,
  output logic       atb_clk,
  output logic [1:0] clk_phase
);

  // ==========================================================================
  // Phase counter and alignment
  // ==========================================================================
  logic [1:0] phase_q;
  logic [1:0] hold_q;
  logic       align_q;
  logic       load_now;
  logic       hold_start;
  logic       hold_edge;
  logic [1:0] phase_count;
  logic [1:0] hold_count;
  logic [1:0] phase_next;
  logic [1:0] hold_next;
  logic       align_next;

  // A pulse during the combined reset loads phase 0 at once. Any other pulse
  // acts one edge later: the counter keeps the value c that the pulse edge
  // loaded for c edges, which puts phase 0 four edges after the pulse edge.
  assign hold_start = align_q & (phase_q != 2'd0);
  assign hold_edge  = hold_start | (hold_q != 2'd0);

  always_comb begin
    if (hold_start) begin
      phase_count = phase_q;
      hold_count  = phase_q - 2'd1;
    end else if (hold_q != 2'd0) begin
      phase_count = phase_q;
      hold_count  = hold_q - 2'd1;
    end else begin
      phase_count = phase_q + 2'd1;
      hold_count  = 2'd0;
    end
  end

  // The ports come in late, so they meet the counter state in the last gates
  assign load_now   = clk_align & ~core_rst_n & ~atb_rst_sync_n;
  assign phase_next = load_now ? 2'd0 : phase_count;
  assign hold_next  = load_now ? 2'd0 : hold_count;
  assign align_next = clk_align & ~hold_edge & ~load_now;

  // The counter runs through every reset and is undefined until the first
  // pulse, so none of these registers has a reset.
  always_ff @(posedge core_clk) begin
    phase_q <= phase_next;
    hold_q  <= hold_next;
    align_q <= align_next;
  end

  // ==========================================================================
  // Phase for the encoder
  // ==========================================================================
  // Own registers for the wide fan-out into the byte queue, so that the
  // counter and the clock registers keep short nets. advance_q is taken from
  // the next state and equals ~hold_edge.
  logic [1:0] phase_logic_q;
  logic       advance_q;
  logic       hold_edge_next;

  assign hold_edge_next = ~load_now & ((clk_align & ~hold_edge & (phase_count != 2'd0)) | (hold_count != 2'd0));

  always_ff @(posedge core_clk) begin
    phase_logic_q <= phase_next;
    advance_q     <= ~hold_edge_next;
  end

  assign phase         = phase_logic_q;
  assign phase_advance = advance_q;

  // ==========================================================================
  // Clock and port copies
  // ==========================================================================
  // Separate registers drive the clock muxes and the port, so synthesis must
  // keep them apart from phase_q.
  logic       enc_clock_q;
  logic       atb_clock_q;
  logic [1:0] clk_phase_q;

  // The clock registers use blocking assignments so that the divided clocks
  // rise in the same simulation step as core_clk, before any register on
  // core_clk updates. Registers on either side then sample as in hardware.
  always_ff @(posedge core_clk) begin
    enc_clock_q = ~phase_next[0];
    atb_clock_q = ~phase_next[1];
  end

  always_ff @(posedge core_clk) begin
    clk_phase_q <= phase_next;
  end

  assign clk_phase = clk_phase_q;

  // ==========================================================================
  // Clock muxes
  // ==========================================================================
  te_clock_mux u_enc_mux (
    .a      (enc_clock_q),
    .b      (core_clk),
    .select (scan_mode),
    .y      (enc_clk)
  );

  te_clock_mux u_atb_mux (
    .a      (atb_clock_q),
    .b      (core_clk),
    .select (scan_mode),
    .y      (atb_clk)
  );

endmodule
