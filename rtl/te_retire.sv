// ============================================================================
// te_retire.sv : Retire bundle capture and lane decode
// ============================================================================

module te_retire
  import te_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // Retire bundle
  input  logic [LANES-1:0]              rt_valid,
  input  logic [LANES-1:0]              rt_size,
  input  logic [2*LANES-1:0]            rt_class,
  input  logic [LANES-1:0]              rt_taken,
  input  logic [6*LANES-1:0]            rt_excode,
  input  logic                          rt_restart,
  input  logic [63:0]                   rt_target0,
  input  logic [63:0]                   rt_target1,
  input  logic [15:0]                   rt_vmid,
  input  logic [15:0]                   rt_asid,
  input  logic [1:0]                    rt_el,
  input  logic [1:0]                    rt_ss,
  input  logic                          rt_isa,

  // Decoded bundle, end of C2
  output logic                          reset_c2_n,
  output logic                          restart_c2,
  output logic [LANES-1:0]              live_c2,
  output logic [LANES-1:0]              discontinuity_c2,
  output logic [LANES-1:0]              size_c2,
  output logic [LANES-1:1]              past_first_c2,
  output logic [LANES-1:2]              past_second_c2,
  output logic [LANES:1][3:0]           offset_c2,
  output logic [LANES:LANES/2+1]        joins_lower_c2,
  output logic [1:0]                    disc_count_c2,
  output logic                          bundle_error_c2,
  output logic [2:0]                    base_select_c2,
  output logic [2:0]                    last_lane_c2,
  output logic                          exception_c2,
  output logic [5:0]                    excode_c2,
  output logic [CONTEXT_BITS-1:0]       context_c2,
  output logic [63:0]                   target0_c2,
  output logic [63:0]                   target1_c2
);

  // ==========================================================================
  // C1 input registers
  // ==========================================================================
  logic                     reset_c1_n;
  logic [LANES-1:0]         valid_c1;
  logic                     restart_c1;
  logic [LANES-1:0]         size_c1;
  logic [LANES-1:0][1:0]    class_c1;
  logic [LANES-1:0]         taken_c1;
  logic [LANES-1:0][5:0]    excode_c1;
  logic [63:0]              target0_c1;
  logic [63:0]              target1_c1;
  logic [CONTEXT_BITS-1:0]  context_c1;

  always_ff @(posedge core_clk) begin
    reset_c1_n <= core_rst_n;
    if (!core_rst_n) begin
      valid_c1   <= '0;
      restart_c1 <= 1'b0;
    end else begin
      valid_c1   <= rt_valid;
      restart_c1 <= rt_restart;
    end
  end

  always_ff @(posedge core_clk) begin
    size_c1    <= rt_size | {LANES{~rt_isa}};
    class_c1   <= rt_class;
    taken_c1   <= rt_taken;
    excode_c1  <= rt_excode;
    target0_c1 <= rt_target0;
    target1_c1 <= rt_target1;
    context_c1 <= {rt_vmid, rt_asid, rt_el, rt_ss, rt_isa};
  end

  // ==========================================================================
  // C2 lane classes
  // ==========================================================================
  logic [LANES-1:0]  valid_prefix;
  logic [LANES-1:0]  exception;
  logic [LANES-1:0]  branch;
  logic [LANES-1:0]  live;
  logic [LANES-1:0]  live_discontinuity;
  logic [LANES-1:0]  oldest_exception;
  logic [LANES-1:0]  last_live;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      exception[lane] = |excode_c1[lane];
      branch[lane]    = taken_c1[lane] & |class_c1[lane];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANES-1:0] below;
      below              = LANES'((1 << lane) - 1);
      valid_prefix[lane] = &(valid_c1 | ~LANES'((2 << lane) - 1));
      live[lane]         = valid_prefix[lane] & ~|(exception & below);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      live_discontinuity[lane] = live[lane] & (exception[lane] | branch[lane]);
      oldest_exception[lane]   = live[lane] & exception[lane];
      if (lane == LANES - 1)
        last_live[lane] = live[lane];
      else
        last_live[lane] = live[lane] & ~live[lane+1];
    end
  end

  // ==========================================================================
  // C2 segments and discontinuity count
  // ==========================================================================
  // A live lane has only branches below it, so branches alone mark the
  // segment boundaries in front of it.
  logic [LANES-1:0]  branch_before;
  logic [LANES-1:0]  branches_before;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      branch_before[lane]   = |(branch & LANES'((1 << lane) - 1));
      branches_before[lane] = 1'b0;
      for (int upper = 1; upper < lane; upper++)
        branches_before[lane] = branches_before[lane] | (branch[upper] & |(branch & LANES'((1 << upper) - 1)));
    end
  end

  // Restart bundles have one target fewer
  logic at_least_one;
  logic at_least_two;
  logic beyond_targets;
  logic at_target_limit;

  always_comb begin
    at_least_one    = |live_discontinuity;
    at_least_two    = |(live_discontinuity & branch_before);
    beyond_targets  = |(live_discontinuity & (restart_c1 ? branch_before : branches_before));
    at_target_limit = |(live_discontinuity & ({LANES{restart_c1}} | branch_before));
  end

  // ==========================================================================
  // C2 size sums within each segment
  // ==========================================================================
  // Sums are in halfwords and stop at the middle lane, which keeps the adders
  // short. A position in the upper half whose segment reaches below the middle
  // is marked, and its lower part is added in C3.
  localparam int HALF = LANES / 2;

  logic [LANES:0]           segment_head;
  logic [LANES:1][3:0]      offset;
  logic [LANES:HALF+1]      joins_lower;

  always_comb begin
    segment_head = {branch, 1'b1};
    for (int position = 1; position <= LANES; position++) begin
      int first;
      first            = (position > HALF) ? HALF : 0;
      offset[position] = '0;
      for (int start = first; start < position; start++) begin
        logic       same_segment;
        logic [3:0] span;
        same_segment = ~|(branch & LANES'((1 << position) - (1 << start)));
        same_segment = same_segment & (segment_head[start] | (start == first));
        span         = 4'(position - start);
        for (int lane = start; lane < position; lane++)
          span = span + 4'(size_c1[lane]);
        offset[position] = offset[position] | ({4{same_segment}} & span);
      end
    end

    for (int position = HALF + 1; position <= LANES; position++)
      joins_lower[position] = ~|(branch & LANES'((1 << position) - (1 << HALF)));
  end

  // ==========================================================================
  // C2 last lane and exception code
  // ==========================================================================
  logic [2:0] last_lane;
  logic [5:0] excode;

  always_comb begin
    last_lane = '0;
    excode    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      last_lane = last_lane | ({3{last_live[lane]}} & 3'(lane));
      excode    = excode | ({6{oldest_exception[lane]}} & excode_c1[lane]);
    end
  end

  // ==========================================================================
  // C2 registers
  // ==========================================================================
  // Base of the next bundle: lane 0 plus tail, target 0 or target 1
  logic [2:0] base_select;

  always_comb begin
    base_select[0] = ~restart_c1 & ~at_least_one;
    base_select[2] = at_target_limit;
    base_select[1] = ~at_target_limit & (restart_c1 | at_least_one);
  end

  always_ff @(posedge core_clk) begin
    reset_c2_n <= reset_c1_n;
    if (!reset_c1_n) begin
      restart_c2      <= 1'b0;
      live_c2         <= '0;
      bundle_error_c2 <= 1'b0;
      exception_c2    <= 1'b0;
    end else begin
      restart_c2      <= restart_c1;
      live_c2         <= live;
      bundle_error_c2 <= beyond_targets;
      exception_c2    <= |oldest_exception;
    end
  end

  always_ff @(posedge core_clk) begin
    discontinuity_c2 <= live_discontinuity;
    size_c2          <= size_c1 & live;
    joins_lower_c2   <= joins_lower;
    base_select_c2   <= base_select;
    disc_count_c2    <= {at_least_two, at_least_one & ~at_least_two};
    last_lane_c2     <= last_lane;
    excode_c2        <= excode;
    context_c2       <= context_c1;
    target0_c2       <= target0_c1;
    target1_c2       <= target1_c1;
    past_first_c2    <= branch_before[LANES-1:1];
    past_second_c2   <= branches_before[LANES-1:2];
  end

  // Offset registers, each as wide as its largest sum
  for (genvar position = 1; position <= LANES; position++) begin : g_offset
    localparam int SPAN  = (position > HALF) ? position - HALF : position;
    localparam int WIDTH = $clog2(2 * SPAN + 1);

    logic [WIDTH-1:0] value_c2;

    always_ff @(posedge core_clk) begin
      value_c2 <= offset[position][WIDTH-1:0];
    end

    assign offset_c2[position] = 4'(value_c2);
  end

endmodule
