// ============================================================================
// te_lane_pc.sv : Address recurrence and lane addresses
// ============================================================================

module te_lane_pc
  import te_pkg::*;
#(
  parameter int GROUPS = 4
)
(
  input  logic                               core_clk,
  input  logic                               scan_en,
  input  logic                               trace_window,

  // Decoded bundle, end of C2
  input  logic                               reset_c2_n,
  input  logic                               restart_c2,
  input  logic [LANES-1:0]                   live_c2,
  input  logic [LANES-1:0]                   discontinuity_c2,
  input  logic [LANES-1:0]                   size_c2,
  input  logic [LANES-1:1]                   past_first_c2,
  input  logic [LANES-1:2]                   past_second_c2,
  input  logic [LANES:1][3:0]                offset_c2,
  input  logic [LANES:LANES/2+1]             joins_lower_c2,
  input  logic [1:0]                         disc_count_c2,
  input  logic                               bundle_error_c2,
  input  logic [2:0]                         base_select_c2,
  input  logic [2:0]                         last_lane_c2,
  input  logic                               exception_c2,
  input  logic [5:0]                         excode_c2,
  input  logic [CONTEXT_BITS-1:0]            context_c2,
  input  logic [63:0]                        target0_c2,
  input  logic [63:0]                        target1_c2,

  // Lane addresses and bundle, end of C5
  output logic                               reset_c5_n,
  output logic [GROUPS-1:0][LANES-1:0][63:0] lane_address_c5,
  output logic [LANES-1:0]                   live_c5,
  output logic                               known_c5,
  output logic                               restart_c5,
  output logic [LANES-1:0]                   discontinuity_c5,
  output logic [LANES-1:0]                   size_c5,
  output logic [1:0]                         disc_count_c5,
  output logic [2:0]                         last_lane_c5,
  output logic                               exception_c5,
  output logic [5:0]                         excode_c5,
  output logic [CONTEXT_BITS-1:0]            context_c5,
  output logic [63:0]                        target0_c5,
  output logic [63:0]                        target1_c5,
  output logic                               protocol_error_c5
);

  localparam int HALF = LANES / 2;

  // ==========================================================================
  // C3 address recurrence
  // ==========================================================================
  // The address of lane 0 of the next bundle is held as a base and a tail in
  // halfwords. The tail is added one bundle later, so the loop holds only the
  // small add and the base select.
  logic [63:0] next_base;
  logic [4:0]  next_tail;
  logic        known;
  logic        protocol_error;

  logic [4:0]  low_sum;
  logic        low_carry;
  logic [57:0] high_increment;
  logic [63:0] lane0_address;

  assign {low_carry, low_sum} = {1'b0, next_base[5:1]} + {1'b0, next_tail};
  assign high_increment       = next_base[63:6] + 58'd1;
  assign lane0_address        = {low_carry ? high_increment : next_base[63:6], low_sum, next_base[0]};

  // Tail of this bundle
  logic [3:0] tail_within;
  logic       tail_joins;
  logic [4:0] tail;

  always_comb begin
    tail_within = '0;
    tail_joins  = 1'b0;
    for (int position = 1; position <= LANES; position++) begin
      logic ends_here;
      if (position == LANES)
        ends_here = live_c2[position-1];
      else
        ends_here = live_c2[position-1] & ~live_c2[position];
      ends_here   = ends_here & ~exception_c2;
      tail_within = tail_within | ({4{ends_here}} & offset_c2[position]);
      if (position > HALF)
        tail_joins = tail_joins | (ends_here & joins_lower_c2[position]);
    end
    tail = {1'b0, tail_within} + {1'b0, {4{tail_joins}} & offset_c2[HALF]};
  end

  always_ff @(posedge core_clk) begin
    next_base <= ({64{base_select_c2[0]}} & lane0_address)
               | ({64{base_select_c2[1]}} & target0_c2)
               | ({64{base_select_c2[2]}} & target1_c2);
    next_tail <= tail;
  end

  // Known address and sticky protocol error
  always_ff @(posedge core_clk) begin
    if (!reset_c2_n) begin
      known          <= 1'b0;
      protocol_error <= 1'b0;
    end else if (restart_c2 && !bundle_error_c2) begin
      known          <= 1'b1;
      protocol_error <= 1'b0;
    end else if (bundle_error_c2) begin
      known          <= 1'b0;
      protocol_error <= 1'b1;
    end
  end

  // ==========================================================================
  // C3 segment bases
  // ==========================================================================
  logic                          reset_c3_n;
  logic [LANES-1:0]              live_c3;
  logic                          known_c3;
  logic                          restart_c3;
  logic [2:0][63:0]              base_c3;
  logic [LANES-1:0]              discontinuity_c3;
  logic [LANES-1:0]              size_c3;
  logic [1:0]                    disc_count_c3;
  logic [2:0]                    last_lane_c3;
  logic                          exception_c3;
  logic [5:0]                    excode_c3;
  logic [CONTEXT_BITS-1:0]       context_c3;

  always_ff @(posedge core_clk) begin
    reset_c3_n <= reset_c2_n;
    if (!reset_c2_n) begin
      live_c3    <= '0;
      known_c3   <= 1'b0;
      restart_c3 <= 1'b0;
    end else begin
      live_c3    <= bundle_error_c2 ? '0 : live_c2;
      known_c3   <= ~bundle_error_c2 & (restart_c2 | known);
      restart_c3 <= restart_c2;
    end
  end

  always_ff @(posedge core_clk) begin
    base_c3[0]       <= restart_c2 ? target0_c2 : lane0_address;
    base_c3[1]       <= restart_c2 ? target1_c2 : target0_c2;
    base_c3[2]       <= target1_c2;
    discontinuity_c3 <= discontinuity_c2;
    size_c3          <= size_c2;
    disc_count_c3    <= disc_count_c2;
    last_lane_c3     <= last_lane_c2;
    exception_c3     <= exception_c2;
    excode_c3        <= excode_c2;
    context_c3       <= context_c2;
  end

  // ==========================================================================
  // C3 low address bits of each lane
  // ==========================================================================
  // The low bits and the carry into bit 5 are settled here, so that C4 only
  // chooses each lane's high part from registered selects. A late carry would
  // otherwise drive 59 multiplexers through a buffer tree.
  logic [2:0][4:0]               low_base;
  logic [2:0][LANES-1:1]         in_segment;
  logic [LANES-1:1]              joins_lower;
  logic [LANES-1:1][4:0]         low_address;
  logic [LANES-1:1][2:0]         take_base;
  logic [LANES-1:1][2:0]         take_increment;

  assign low_base[0]   = restart_c2 ? target0_c2[4:0] : lane0_address[4:0];
  assign low_base[1]   = restart_c2 ? target1_c2[4:0] : target0_c2[4:0];
  assign low_base[2]   = target1_c2[4:0];
  assign in_segment[0] = ~past_first_c2;
  assign in_segment[1] = past_first_c2 & ~{past_second_c2, 1'b0};
  assign in_segment[2] = {past_second_c2, 1'b0};
  assign joins_lower   = {joins_lower_c2[LANES-1:HALF+1], HALF'(0)};

  always_comb begin
    for (int lane = 1; lane < LANES; lane++) begin
      logic [3:0] offset;
      logic [4:0] lane_base;
      logic [3:0] low_sum_lane;
      logic       carry;
      offset    = offset_c2[lane] + ({4{joins_lower[lane]}} & offset_c2[HALF]);
      lane_base = '0;
      for (int base = 0; base < 3; base++)
        lane_base = lane_base | ({5{in_segment[base][lane]}} & low_base[base]);
      {carry, low_sum_lane} = {1'b0, lane_base[4:1]} + {1'b0, offset};
      low_address[lane]     = {low_sum_lane, lane_base[0]};
      for (int base = 0; base < 3; base++) begin
        take_base[lane][base]      = in_segment[base][lane] & ~carry;
        take_increment[lane][base] = in_segment[base][lane] & carry;
      end
    end
  end

  // Lane 1 is never in segment 2
  logic [LANES-1:1][4:0]         low_address_c3;
  logic [1:0][LANES-1:1]         take_base_c3;
  logic [1:0][LANES-1:1]         take_increment_c3;
  logic [LANES-1:2]              take_base2_c3;
  logic [LANES-1:2]              take_increment2_c3;

  always_ff @(posedge core_clk) begin
    low_address_c3 <= low_address;
    for (int lane = 1; lane < LANES; lane++) begin
      for (int base = 0; base < 2; base++) begin
        take_base_c3[base][lane]      <= take_base[lane][base];
        take_increment_c3[base][lane] <= take_increment[lane][base];
      end
    end
    for (int lane = 2; lane < LANES; lane++) begin
      take_base2_c3[lane]      <= take_base[lane][2];
      take_increment2_c3[lane] <= take_increment[lane][2];
    end
  end

  // ==========================================================================
  // C4 lane addresses
  // ==========================================================================
  // Each base is incremented above bit 5 once and shared by the lanes.
  logic [2:0][58:0]        base_increment;
  logic [2:0][LANES-1:1]   base_choice;
  logic [2:0][LANES-1:1]   increment_choice;
  logic [LANES-1:0][63:0]  lane_address;

  assign base_choice[1:0]      = take_base_c3;
  assign base_choice[2]        = {take_base2_c3, 1'b0};
  assign increment_choice[1:0] = take_increment_c3;
  assign increment_choice[2]   = {take_increment2_c3, 1'b0};

  always_comb begin
    for (int base = 0; base < 3; base++)
      base_increment[base] = base_c3[base][63:5] + 59'd1;

    lane_address[0] = base_c3[0];
    for (int lane = 1; lane < LANES; lane++) begin
      logic [58:0] high;
      high = '0;
      for (int base = 0; base < 3; base++) begin
        high = high | ({59{base_choice[base][lane]}} & base_c3[base][63:5]);
        high = high | ({59{increment_choice[base][lane]}} & base_increment[base]);
      end
      lane_address[lane] = {high, low_address_c3[lane]};
    end
  end

  logic                          reset_c4_n;
  logic [LANES-1:0][63:0]        lane_address_c4;
  logic [LANES-1:0]              live_c4;
  logic                          known_c4;
  logic                          restart_c4;
  logic [LANES-1:0]              discontinuity_c4;
  logic [LANES-1:0]              size_c4;
  logic [1:0]                    disc_count_c4;
  logic [2:0]                    last_lane_c4;
  logic                          exception_c4;
  logic [5:0]                    excode_c4;
  logic [CONTEXT_BITS-1:0]       context_c4;
  logic [63:0]                   target0_c4;
  logic [63:0]                   target1_c4;
  logic                          protocol_error_c4;

  always_ff @(posedge core_clk) begin
    reset_c4_n <= reset_c3_n;
    if (!reset_c3_n) begin
      live_c4           <= '0;
      known_c4          <= 1'b0;
      restart_c4        <= 1'b0;
      protocol_error_c4 <= 1'b0;
    end else begin
      live_c4           <= live_c3;
      known_c4          <= known_c3;
      restart_c4        <= restart_c3;
      protocol_error_c4 <= protocol_error;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_address_c4  <= lane_address;
    discontinuity_c4 <= discontinuity_c3;
    size_c4          <= size_c3;
    disc_count_c4    <= disc_count_c3;
    last_lane_c4     <= last_lane_c3;
    exception_c4     <= exception_c3;
    excode_c4        <= excode_c3;
    context_c4       <= context_c3;
    target0_c4       <= base_c3[1];
    target1_c4       <= base_c3[2];
  end

  // ==========================================================================
  // C5 address copies
  // ==========================================================================
  // One copy sits beside each comparator group. The copies are equal by
  // design and must be kept apart by synthesis.
  always_ff @(posedge core_clk) begin
    reset_c5_n <= reset_c4_n;
    if (!reset_c4_n) begin
      live_c5           <= '0;
      known_c5          <= 1'b0;
      restart_c5        <= 1'b0;
      protocol_error_c5 <= 1'b0;
    end else begin
      live_c5           <= live_c4;
      known_c5          <= known_c4;
      restart_c5        <= restart_c4;
      protocol_error_c5 <= protocol_error_c4;
    end
  end

  // The copies and the bundle fields are read only by the filter, which
  // traces nothing from a bundle that leaves C5 while trace is off. Their
  // gates are open while trace is on or its enable is being copied.
  logic [GROUPS-1:0] copy_clk;
  logic              bundle_clk;

  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    te_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (trace_window),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[group])
    );

    always_ff @(posedge copy_clk[group]) begin
      lane_address_c5[group] <= lane_address_c4;
    end
  end

  te_clock_gate u_bundle_gate (
    .clk         (core_clk),
    .enable      (trace_window),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    discontinuity_c5 <= discontinuity_c4;
    size_c5          <= size_c4;
    disc_count_c5    <= disc_count_c4;
    last_lane_c5     <= last_lane_c4;
    exception_c5     <= exception_c4;
    excode_c5        <= excode_c4;
    context_c5       <= context_c4;
    target0_c5       <= target0_c4;
    target1_c5       <= target1_c4;
  end

endmodule
