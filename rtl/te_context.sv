// ============================================================================
// te_context.sv : Last context sent and change detection
// ============================================================================

module te_context
  import te_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     reset_c7_n,
  input  logic [CONTEXT_BITS-1:0]  context_value,
  input  logic                     update,
  output logic                     changed
);

  logic [CONTEXT_BITS-1:0] last_context;
  logic                    last_valid;

  // Every bundle that leaves C8 carries its context in a CONTEXT or SYNC
  // packet or has the same context as the last one, so the register loads on
  // every bundle sent and the compare stays out of the loop.
  always_ff @(posedge core_clk) begin
    if (update) begin
      last_context <= context_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_c7_n) begin
      last_valid <= 1'b0;
    end else if (update) begin
      last_valid <= 1'b1;
    end
  end

  assign changed = !last_valid || (context_value != last_context);

endmodule
