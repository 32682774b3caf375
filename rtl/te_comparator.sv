// ============================================================================
// te_comparator.sv : Address range comparator for eight lanes
// ============================================================================

module te_comparator
  import te_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    enable,
  input  logic [63:0]             low,
  input  logic [63:0]             high,
  input  logic [LANES-1:0][63:0]  address,
  output logic [LANES-1:0]        hit
);

  // Unsigned first >= second, a prefix tree of (greater, not less) pairs
  function automatic logic at_least(input logic [63:0] first, input logic [63:0] second);
    logic [63:0] greater  [0:6];
    logic [63:0] not_less [0:6];
    greater[0]  = first & ~second;
    not_less[0] = first | ~second;
    for (int level = 1; level <= 6; level++) begin
      greater[level]  = '0;
      not_less[level] = '0;
      for (int node = 0; node < (64 >> level); node++) begin
        greater[level][node]  = greater[level-1][2*node+1] | (not_less[level-1][2*node+1] & greater[level-1][2*node]);
        not_less[level][node] = greater[level-1][2*node+1] | (not_less[level-1][2*node+1] & not_less[level-1][2*node]);
      end
    end
    return not_less[6][0];
  endfunction

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      hit[lane] <= enable & at_least(address[lane], low) & at_least(high, address[lane]);
  end

endmodule
