// ============================================================================
// te_clock_mux.sv : Clock multiplexer from kit cells
// ============================================================================

module te_clock_mux (
  input  logic a,
  input  logic b,
  input  logic select,
  output logic y
);

  logic select_n;

  // The kit has no MUX2, so the mux is an AND-OR with an inverted select.
  // Generated clocks are defined on the output pin of u_cell.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (a),
    .A2 (select_n),
    .B1 (b),
    .B2 (select),
    .Y  (y)
  );

endmodule
