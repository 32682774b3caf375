// ============================================================================
// te_clkgen.sv : Phase counter and gated divided clocks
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
  // counter and the gate enables keep short nets. advance_q is taken from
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
  // Clock gate enables
  // ==========================================================================
  // Each enable holds, for one core_clk cycle, whether the next edge advances
  // the counter to phase 0 or 2 (enc_clk) or to phase 0 (atb_clk). The gate
  // passes that edge and the high half of core_clk after it. Hold edges never
  // open a gate, so a hold lengthens a divided cycle and adds no edge.
  //
  // An at-once load is decided by the ports at its own edge, too late for the
  // enable. That edge is a divided edge only if the counter would have
  // advanced to phase 0 or 2 (enc_clk) or phase 0 (atb_clk) anyway, so the
  // divided cycle around it is lengthened, never shortened.
  logic enc_enable_next;
  logic atb_enable_next;
  logic enc_enable_q;
  logic atb_enable_q;

  assign enc_enable_next = ~hold_edge_next & phase_next[0];
  assign atb_enable_next = ~hold_edge_next & (phase_next == 2'd3);

  // Own registers for the gates and the port, kept apart from phase_q
  logic [1:0] clk_phase_q;

  always_ff @(posedge core_clk) begin
    enc_enable_q <= enc_enable_next;
    atb_enable_q <= atb_enable_next;
    clk_phase_q  <= phase_next;
  end

  assign clk_phase = clk_phase_q;

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // scan_mode opens both gates, so in shift and capture the divided trees get
  // core_clk through the same cell and with the same delay as in func.
  // Generated clocks are defined on the gated_clk pin of each gate.
  te_clock_gate u_enc_gate (
    .clk         (core_clk),
    .enable      (enc_enable_q),
    .test_enable (scan_mode),
    .gated_clk   (enc_clk)
  );

  te_clock_gate u_atb_gate (
    .clk         (core_clk),
    .enable      (atb_enable_q),
    .test_enable (scan_mode),
    .gated_clk   (atb_clk)
  );

endmodule
