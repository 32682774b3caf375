// ============================================================================
// te_shadow.sv : Configuration shadows on core_clk
// ============================================================================

module te_shadow
  import te_pkg::*;
(
  input  logic       core_clk,
  input  logic       shadow_rst_n,
  input  logic       scan_en,

  input  logic       copy_request,
  output logic       copy_acknowledge,
  input  te_config_t registers,
  input  logic       overflow_clear,

  output te_config_t shadow_config,
  output logic       trace_window,
  output logic       overflow_clear_pulse
);

  localparam te_config_t CONFIG_RESET = '{
    trace_en:     1'b0,
    el_filter:    EL_FILTER_RESET,
    sync_period:  SYNC_PERIOD_RESET,
    atb_id:       ATB_ID_RESET,
    idle_timeout: IDLE_TIMEOUT_RESET,
    default:      '0
  };

  // ==========================================================================
  // Copy handshake
  // ==========================================================================
  logic request_sync;
  logic acknowledge_q;
  logic copy;

  te_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (shadow_rst_n),
    .d     (copy_request),
    .q     (request_sync)
  );

  assign copy = request_sync ^ acknowledge_q;

  always_ff @(posedge core_clk) begin
    if (!shadow_rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign copy_acknowledge = acknowledge_q;

  // ==========================================================================
  // Shadows
  // ==========================================================================
  // The hclk registers have been stable for at least two core_clk cycles when
  // the synchronized request arrives, so every bit is copied at once. Each
  // comparator group and the global settings have a clock gate of their own,
  // open only in the copy cycle and in reset.
  localparam int GROUP_SIZE = ADDR_COMPARATORS / COMPARATOR_GROUPS;

  te_config_t config_q;
  logic       load_enable;
  logic       global_clk;

  assign load_enable = copy || !shadow_rst_n;

  te_clock_gate u_global_gate (
    .clk         (core_clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (global_clk)
  );

  always_ff @(posedge global_clk) begin
    if (!shadow_rst_n) begin
      config_q.trace_en     <= CONFIG_RESET.trace_en;
      config_q.el_filter    <= CONFIG_RESET.el_filter;
      config_q.sync_period  <= CONFIG_RESET.sync_period;
      config_q.atb_id       <= CONFIG_RESET.atb_id;
      config_q.idle_timeout <= CONFIG_RESET.idle_timeout;
    end else begin
      config_q.trace_en     <= registers.trace_en;
      config_q.el_filter    <= registers.el_filter;
      config_q.sync_period  <= registers.sync_period;
      config_q.atb_id       <= registers.atb_id;
      config_q.idle_timeout <= registers.idle_timeout;
    end
  end

  logic [COMPARATOR_GROUPS-1:0] group_clk;

  for (genvar group = 0; group < COMPARATOR_GROUPS; group++) begin : g_group
    te_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );
  end

  for (genvar index = 0; index < ADDR_COMPARATORS; index++) begin : g_comparator
    always_ff @(posedge group_clk[index / GROUP_SIZE]) begin
      if (!shadow_rst_n) begin
        config_q.cmp_enable[index]  <= 1'b0;
        config_q.cmp_exclude[index] <= 1'b0;
        config_q.cmp_low[index]     <= '0;
        config_q.cmp_high[index]    <= '0;
      end else begin
        config_q.cmp_enable[index]  <= registers.cmp_enable[index];
        config_q.cmp_exclude[index] <= registers.cmp_exclude[index];
        config_q.cmp_low[index]     <= registers.cmp_low[index];
        config_q.cmp_high[index]    <= registers.cmp_high[index];
      end
    end
  end

  assign shadow_config = config_q;

  // Trace may be on after this edge: the enable as it stands or as it is
  // being copied. The filter's idle gates open from it a cycle ahead of the
  // first bundle that the new enable lets through.
  assign trace_window = config_q.trace_en || copy;

  // ==========================================================================
  // Overflow clear
  // ==========================================================================
  // The slave's clear flag is held like the registers, so it is taken in the
  // copy cycle and applied by the packetizer at the next edge.
  logic overflow_clear_q;

  always_ff @(posedge core_clk) begin
    if (!shadow_rst_n) begin
      overflow_clear_q <= 1'b0;
    end else begin
      overflow_clear_q <= copy && overflow_clear;
    end
  end

  assign overflow_clear_pulse = overflow_clear_q;

endmodule
