// ============================================================================
// te_sync_sched.sv : Sync due, byte count, timestamp and syncreq capture
// ============================================================================

module te_sync_sched
  import te_pkg::*;
(
  input  logic          core_clk,
  input  logic          atb_clk,
  input  logic          reset_c7_n,
  input  logic [1:0]    phase,
  input  logic          phase_advance,
  input  logic [15:0]   sync_period,

  // Packetizer, C8
  input  logic          trace_stopped,
  input  logic          forced_taken,
  output logic          forced_due,
  output logic [63:0]   timestamp,

  // Byte queue, C9 and C10
  input  logic          soft_taken,
  input  logic          bundle_c10,
  input  logic          sync_c10,
  input  logic [5:0]    bytes_c10,
  output logic          request_due,
  output logic [6:0]    period_short,
  output logic [6:0]    period_gap,

  // Debug block and ATB, atb_clk
  input  logic [63:0]   ts_value,
  input  logic          atb_syncreq
);

  // --------------------------------------------------------------------------
  // atb_clk capture
  // --------------------------------------------------------------------------
  logic [63:0] timestamp_atb;
  logic        syncreq_atb;

  always_ff @(posedge atb_clk) begin
    timestamp_atb <= ts_value;
    syncreq_atb   <= atb_syncreq;
  end

  // --------------------------------------------------------------------------
  // Transfer to core_clk
  // --------------------------------------------------------------------------
  logic syncreq_core;
  logic atb_edge;
  logic syncreq_fresh;

  // Plain register copies: atb_clk rises on a core_clk edge, so both paths
  // are timed at the core_clk period.
  always_ff @(posedge core_clk) begin
    timestamp    <= timestamp_atb;
    syncreq_core <= syncreq_atb;
  end

  // The atb_clk register holds for four or more core_clk cycles. Its copy is
  // read once, in the second cycle after the edge that loads phase 0. Neither
  // register is reset, because reset_c7_n stays low for six cycles after a
  // core reset is released and a request sampled then must still set
  // request_due.
  always_ff @(posedge core_clk) begin
    atb_edge      <= (phase == 2'd3) && phase_advance;
    syncreq_fresh <= atb_edge;
  end

  // --------------------------------------------------------------------------
  // Sync due
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_c7_n) begin
      forced_due <= 1'b1;
    end else if (trace_stopped) begin
      forced_due <= 1'b1;
    end else if (forced_taken) begin
      forced_due <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_c7_n) begin
      request_due <= 1'b0;
    end else if (syncreq_core && syncreq_fresh) begin
      request_due <= 1'b1;
    end else if (forced_taken || soft_taken) begin
      request_due <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stream byte count
  // --------------------------------------------------------------------------
  // The gap is SYNC_PERIOD less the bytes from the first byte of the last
  // RESTART slot to the end of the last bundle that has left C10, so that C9
  // compares the bundle in C10 against 7 bits only. A new period moves the
  // gap by the difference, also in a cycle that counts a bundle.
  logic signed [17:0] gap;
  logic signed [17:0] gap_counted;
  logic signed [17:0] period_wide;
  logic signed [17:0] period_delta;
  logic [15:0]        gap_period;
  logic [15:0]        period;

  // The shadow stands on a gated branch of the tree, so the period is
  // copied here first and the gap adders start from a register of this
  // unit. A new period acts one cycle later, within the copy's window.
  always_ff @(posedge core_clk) begin
    period <= sync_period;
  end

  assign period_wide  = {2'b00, period};
  assign period_delta = period_wide - $signed({2'b00, gap_period});

  // Counting stops far below any period
  assign gap_counted = (gap > -18'sd65536) ? gap - $signed({12'd0, bytes_c10}) : gap;

  always_ff @(posedge core_clk) begin
    if (!reset_c7_n) begin
      gap        <= period_wide;
      gap_period <= period;
    end else begin
      gap_period <= period;
      if (bundle_c10 && sync_c10) begin
        gap <= period_wide - $signed({12'd0, bytes_c10});
      end else if (bundle_c10) begin
        gap <= gap_counted + period_delta;
      end else begin
        gap <= gap + period_delta;
      end
    end
  end

  // Clamped to 64, which no bundle of 60 bytes reaches. The gap belongs to
  // the registered period until the new one's difference is added, so the
  // registered period decides whether the periodic sync is on.
  always_comb begin
    if (gap_period == 16'd0 || gap > 18'sd63) begin
      period_gap = 7'd64;
    end else if (gap <= 18'sd0) begin
      period_gap = 7'd0;
    end else begin
      period_gap = {1'b0, gap[5:0]};
    end
  end

  // Period that a SYNC bundle alone can reach, 0 for none
  always_comb begin
    if (period == 16'd0 || period > 16'd63) begin
      period_short = 7'd64;
    end else begin
      period_short = {1'b0, period[5:0]};
    end
  end

endmodule
