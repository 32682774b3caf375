// ============================================================================
// te_filter.sv : Address filter bank and bundle record
// ============================================================================

module te_filter
  import te_pkg::*;
#(
  parameter int GROUPS = 4
)
(
  input  logic                               core_clk,
  input  logic                               scan_en,
  input  te_config_t                         configuration,

  // Lane addresses and bundle, end of C5
  input  logic                               reset_c5_n,
  input  logic [GROUPS-1:0][LANES-1:0][63:0] lane_address_c5,
  input  logic [LANES-1:0]                   live_c5,
  input  logic                               known_c5,
  input  logic                               restart_c5,
  input  logic [LANES-1:0]                   discontinuity_c5,
  input  logic [LANES-1:0]                   size_c5,
  input  logic [1:0]                         disc_count_c5,
  input  logic [2:0]                         last_lane_c5,
  input  logic                               exception_c5,
  input  logic [5:0]                         excode_c5,
  input  logic [CONTEXT_BITS-1:0]            context_c5,
  input  logic [63:0]                        target0_c5,
  input  logic [63:0]                        target1_c5,
  input  logic                               protocol_error_c5,

  // Filtered bundle, end of C7
  output te_bundle_t                         bundle_c7,
  output logic                               reset_c7_n,
  output logic                               protocol_error
);

  // ==========================================================================
  // C6 comparators
  // ==========================================================================
  // A bundle that enters C6 while trace is off is never traced, so the hits,
  // the settings sampled with them and the C6 bundle fields load only while
  // the shadow enable is set. Each comparator group has its own gate.
  logic [ADDR_COMPARATORS-1:0][LANES-1:0] hit_c6;
  logic [GROUPS-1:0]                      comparator_clk;
  logic                                   fields_c6_clk;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    te_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (configuration.trace_en),
      .test_enable (scan_en),
      .gated_clk   (comparator_clk[group])
    );
  end

  for (genvar index = 0; index < ADDR_COMPARATORS; index++) begin : g_comparator
    te_comparator u_comparator (
      .core_clk (comparator_clk[index * GROUPS / ADDR_COMPARATORS]),
      .enable   (configuration.cmp_enable[index]),
      .low      (configuration.cmp_low[index]),
      .high     (configuration.cmp_high[index]),
      .address  (lane_address_c5[index * GROUPS / ADDR_COMPARATORS]),
      .hit      (hit_c6[index])
    );
  end

  te_clock_gate u_fields_c6_gate (
    .clk         (core_clk),
    .enable      (configuration.trace_en),
    .test_enable (scan_en),
    .gated_clk   (fields_c6_clk)
  );

  // ==========================================================================
  // C6 bundle and filter settings
  // ==========================================================================
  // The settings are sampled with the bounds, so one bundle sees one
  // configuration.
  logic                          reset_c6_n;
  logic [LANES-1:0]              live_c6;
  logic                          known_c6;
  logic                          restart_c6;
  logic                          enabled_c6;
  logic                          level_pass_c6;
  logic                          include_present_c6;
  logic [ADDR_COMPARATORS-1:0]   exclude_c6;
  logic [LANES-1:0]              discontinuity_c6;
  logic [LANES-1:0]              size_c6;
  logic [1:0]                    disc_count_c6;
  logic [2:0]                    last_lane_c6;
  logic                          exception_c6;
  logic [5:0]                    excode_c6;
  logic [CONTEXT_BITS-1:0]       context_c6;
  logic [63:0]                   pc0_c6;
  logic [63:0]                   target0_c6;
  logic [63:0]                   target1_c6;
  logic                          protocol_error_c6;

  always_ff @(posedge core_clk) begin
    reset_c6_n <= reset_c5_n;
    if (!reset_c5_n) begin
      live_c6           <= '0;
      known_c6          <= 1'b0;
      restart_c6        <= 1'b0;
      enabled_c6        <= 1'b0;
      protocol_error_c6 <= 1'b0;
    end else begin
      live_c6           <= live_c5;
      known_c6          <= known_c5;
      restart_c6        <= restart_c5;
      enabled_c6        <= configuration.trace_en;
      protocol_error_c6 <= protocol_error_c5;
    end
  end

  // Context bits 4:3 hold the exception level
  always_ff @(posedge fields_c6_clk) begin
    level_pass_c6      <= configuration.el_filter[context_c5[4:3]];
    include_present_c6 <= |(configuration.cmp_enable & ~configuration.cmp_exclude);
    exclude_c6         <= configuration.cmp_exclude;
    discontinuity_c6   <= discontinuity_c5;
    size_c6            <= size_c5;
    disc_count_c6      <= disc_count_c5;
    last_lane_c6       <= last_lane_c5;
    exception_c6       <= exception_c5;
    excode_c6          <= excode_c5;
    context_c6         <= context_c5;
    pc0_c6             <= lane_address_c5[0][0];
    target0_c6         <= target0_c5;
    target1_c6         <= target1_c5;
  end

  // ==========================================================================
  // C7 traced mask
  // ==========================================================================
  logic [LANES-1:0] traced;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ADDR_COMPARATORS-1:0] lane_hit;
      logic                        included;
      logic                        excluded;
      for (int index = 0; index < ADDR_COMPARATORS; index++)
        lane_hit[index] = hit_c6[index][lane];
      included     = ~include_present_c6 | |(lane_hit & ~exclude_c6);
      excluded     = |(lane_hit & exclude_c6);
      traced[lane] = live_c6[lane] & known_c6 & enabled_c6 & level_pass_c6 & included & ~excluded;
    end
  end

  // ==========================================================================
  // C7 bundle record
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    reset_c7_n <= reset_c6_n;
    if (!reset_c6_n) begin
      bundle_c7.live    <= 1'b0;
      bundle_c7.known   <= 1'b0;
      bundle_c7.enabled <= 1'b0;
      bundle_c7.restart <= 1'b0;
      bundle_c7.traced  <= '0;
      protocol_error    <= 1'b0;
    end else begin
      bundle_c7.live    <= live_c6[0];
      bundle_c7.known   <= known_c6;
      bundle_c7.enabled <= enabled_c6;
      bundle_c7.restart <= restart_c6;
      bundle_c7.traced  <= traced;
      protocol_error    <= protocol_error_c6;
    end
  end

  // Fields of a bundle that trace was off for are never read
  logic fields_c7_clk;

  te_clock_gate u_fields_c7_gate (
    .clk         (core_clk),
    .enable      (enabled_c6),
    .test_enable (scan_en),
    .gated_clk   (fields_c7_clk)
  );

  always_ff @(posedge fields_c7_clk) begin
    bundle_c7.last_lane     <= last_lane_c6;
    bundle_c7.discontinuity <= discontinuity_c6;
    bundle_c7.size          <= size_c6;
    bundle_c7.disc_count    <= disc_count_c6;
    bundle_c7.exception     <= exception_c6;
    bundle_c7.excode        <= excode_c6;
    bundle_c7.isa           <= context_c6[0];
    bundle_c7.context_value <= context_c6;
    bundle_c7.pc0           <= pc0_c6;
    bundle_c7.target0       <= target0_c6;
    bundle_c7.target1       <= target1_c6;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  // A closed stage gate never skips a trace-enabled bundle
  assert property (@(posedge core_clk) disable iff (reset_c5_n !== 1'b1)
                   !configuration.trace_en |=> !enabled_c6);

  assert property (@(posedge core_clk) disable iff (reset_c6_n !== 1'b1)
                   !enabled_c6 |=> !bundle_c7.enabled);
`endif

endmodule
