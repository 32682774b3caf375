// ============================================================================
// te_rstgen.sv : Reset distribution
// ============================================================================

module te_rstgen (
  input  logic core_clk,
  input  logic enc_clk,
  input  logic hclk,
  input  logic core_rst_n,
  input  logic atb_rst_n,
  input  logic ahb_rst_n,
  output logic enc_core_rst_n,
  output logic atb_rst_sync_n,
  output logic shadow_rst_n
);

  // ==========================================================================
  // Core reset into enc_clk
  // ==========================================================================
  logic core_reset_q;
  logic enc_reset_q;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_rst_n;
  end

  always_ff @(posedge enc_clk) begin
    enc_reset_q <= core_reset_q;
  end

  assign enc_core_rst_n = enc_reset_q;

  // ==========================================================================
  // ATB reset for the divider alignment
  // ==========================================================================
  // The at-once alignment must see atb_rst_n before atb_clk is known, so the
  // port is synchronized into core_clk instead of taken on atb_clk.
  te_sync u_atb_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (atb_rst_n),
    .q     (atb_rst_sync_n)
  );

  // ==========================================================================
  // AHB reset into core_clk
  // ==========================================================================
  // The port is taken on hclk first, at the edge where the slave and the
  // registers take it, so the core side resets only after the copy of every
  // write completed at an earlier hclk edge.
  logic ahb_reset_q;

  always_ff @(posedge hclk) begin
    ahb_reset_q <= ahb_rst_n;
  end

  te_sync u_ahb_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ahb_reset_q),
    .q     (shadow_rst_n)
  );

endmodule
