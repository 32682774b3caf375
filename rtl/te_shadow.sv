// ============================================================================
// te_shadow.sv : Configuration shadows on core_clk
// ============================================================================

module te_shadow
  import te_pkg::*;
(
  input  logic       core_clk,
  input  logic       shadow_rst_n,

  input  logic       copy_request,
  output logic       copy_acknowledge,
  input  te_config_t registers,
  input  logic       overflow_clear,

  output te_config_t shadow_config,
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
  // the synchronized request arrives, so every bit is copied at once.
  te_config_t config_q;

  always_ff @(posedge core_clk) begin
    if (!shadow_rst_n) begin
      config_q <= CONFIG_RESET;
    end else if (copy) begin
      config_q <= registers;
    end
  end

  assign shadow_config = config_q;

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
