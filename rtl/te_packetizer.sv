// ============================================================================
// te_packetizer.sv : C8 packet selection, compression and restart
// ============================================================================

module te_packetizer
  import te_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     scan_en,
  input  logic                     reset_c7_n,
  input  te_bundle_t               bundle_c7,

  // Context tracker and sync scheduler
  input  logic                     context_changed,
  input  logic                     forced_due,
  input  logic [63:0]              timestamp,
  output logic                     bundle_sent,
  output logic                     forced_taken,
  output logic                     trace_stopped,

  // Byte queue and packer state
  input  logic                     restart_room,
  input  logic                     queue_drop,
  input  logic                     soft_sync_c10,
  input  logic [7:0]               fill_bound,
  input  logic                     fifo_drop,
  input  logic                     atb_rst_atb_n,
  input  logic                     overflow_clear,
  output logic                     overflowed,

  // Packet record, C9
  output logic                     pkt_valid,
  output logic                     pkt_forced_sync,
  output logic                     pkt_soft_allowed,
  output logic                     pkt_overflow,
  output logic                     pkt_mark,
  output logic                     pkt_context,
  output logic                     pkt_trace_on,
  output logic                     pkt_target0,
  output logic                     pkt_target1,
  output logic                     pkt_exception,
  output logic                     pkt_isa,
  output logic                     pkt_reference_load,
  output logic signed [7:0]        pkt_sync_slack,
  output logic [2:0]               pkt_trace_on_size,
  output logic [2:0]               pkt_trace_on_size_prior,
  output logic [2:0]               pkt_target0_size,
  output logic [2:0]               pkt_target0_size_prior,
  output logic [2:0]               pkt_target0_size_address,
  output logic [2:0]               pkt_target1_size,
  output logic [63:0]              pkt_address,
  output logic [CONTEXT_BITS-1:0]  pkt_context_value,
  output logic [63:0]              pkt_timestamp,
  output logic [12:0][7:0]         pkt_block_target0,
  output logic [10:0][7:0]         pkt_target1_exception
);

  // Highest byte of an address that differs from its reference, one-hot,
  // with byte 0 when none differs
  function automatic logic [7:0] high_byte(input logic [63:0] difference);
    logic [7:0] nonzero;
    logic       above;
    for (int b = 0; b < 8; b++) begin
      nonzero[b] = difference[8*b +: 8] != 8'd0;
    end
    above = 1'b0;
    for (int b = 7; b >= 0; b--) begin
      high_byte[b] = (nonzero[b] || b == 0) && !above;
      above        = above || nonzero[b];
    end
  endfunction

  function automatic logic [2:0] byte_index(input logic [7:0] onehot);
    byte_index = 3'd0;
    for (int b = 0; b < 8; b++) begin
      if (onehot[b]) begin
        byte_index = byte_index | 3'(b);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bundle decode
  // --------------------------------------------------------------------------
  logic [LANES-1:0] live_mask;
  logic             emitted;
  logic             has_target0;
  logic             has_target1;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      live_mask[i] = bundle_c7.live && (3'(i) <= bundle_c7.last_lane);
    end
  end

  assign emitted       = |bundle_c7.traced;
  assign has_target0   = bundle_c7.disc_count != 2'd0;
  assign has_target1   = bundle_c7.disc_count == 2'd2;
  assign trace_stopped = !bundle_c7.known || !bundle_c7.enabled;

  // --------------------------------------------------------------------------
  // Restart state
  // --------------------------------------------------------------------------
  logic       overflow_pending;
  logic       discontinuous;
  logic       fifo_drop_seen;
  logic       fifo_drop_last;
  logic [4:0] restart_age;
  logic [2:0] quiet;
  logic       drop_rise;
  logic       drop_stuck;
  logic [7:2] atb_rst_c_n;
  logic       atb_reset;
  logic       atb_reset_last;
  logic       atb_reset_start;
  logic       overflow_trigger;
  logic       restart_go;
  logic       restart_sent;
  logic       first_restart;
  logic       marked_sent;

  // Crossing register from enc_clk
  always_ff @(posedge core_clk) begin
    fifo_drop_seen <= fifo_drop;
  end

  // ATB reset along the stages. The atb_clk sample in te_fifo and six
  // copies are seven registers, as many as core_rst_n passes to reach
  // reset_c7_n, so both resets arrive here as sampled at one edge and their
  // releases keep their order through any clk_align hold. atb_clk rises on
  // a core_clk edge, so the first copy is a plain register.
  always_ff @(posedge core_clk) begin
    atb_rst_c_n <= {atb_rst_c_n[6:2], atb_rst_atb_n};
  end

  // Out of the core reset, an ATB reset owes the restart for as long as it
  // lasts and counts as a loss once, where it starts
  assign atb_reset       = !atb_rst_c_n[7];
  assign atb_reset_start = atb_reset && !atb_reset_last;

  // A drop flag that stays high long after a marked restart was sent means
  // the packer left its drop state at the mark and fell back into it at
  // once. The packer leaves its drop state at overflow restarts and at the
  // first restart after a core reset, so only these are marked.
  assign drop_rise        = fifo_drop_seen && !fifo_drop_last;
  assign drop_stuck       = fifo_drop_seen && !overflow_pending && (restart_age == 5'd31);
  assign overflow_trigger = queue_drop || drop_rise || drop_stuck || atb_reset_start;

  // The queue room is measured two cycles late, so the restart also waits
  // until no bundle has left C8 for four cycles.
  assign restart_go   = restart_room && (quiet == 3'd4);
  assign bundle_sent  = reset_c7_n && emitted && (!overflow_pending || restart_go);
  assign restart_sent = bundle_sent && overflow_pending;
  assign marked_sent  = restart_sent || (forced_taken && first_restart);

  // A bundle that the overflow wait holds back is lost trace too, so it sets
  // the status again after a clear. A clear is refused for 7 cycles after
  // any loss, which covers a loss while the clear crosses from hclk.
  logic       held_back;
  logic       trace_lost;
  logic [2:0] loss_age;
  logic       clear_refused;

  assign held_back     = reset_c7_n && emitted && overflow_pending && !restart_go;
  assign trace_lost    = overflow_trigger || held_back;
  assign clear_refused = loss_age != 3'd7;

  // The drop and ATB reset copies are cleared in reset, so that an ATB
  // reset that still stands when this stage leaves reset counts as new.
  // fifo_drop is low by then unless that ATB reset has set it again.
  always_ff @(posedge core_clk) begin
    if (!reset_c7_n) begin
      fifo_drop_last   <= 1'b0;
      atb_reset_last   <= 1'b0;
      first_restart    <= 1'b1;
      overflow_pending <= 1'b0;
      overflowed       <= 1'b0;
      restart_age      <= 5'd0;
      quiet            <= 3'd4;
      discontinuous    <= 1'b1;
      loss_age         <= 3'd7;
    end else begin
      fifo_drop_last <= fifo_drop_seen;
      atb_reset_last <= atb_reset;

      if (overflow_trigger || atb_reset) begin
        overflow_pending <= 1'b1;
      end else if (restart_sent) begin
        overflow_pending <= 1'b0;
      end

      if (trace_lost) begin
        overflowed <= 1'b1;
      end else if (overflow_clear && !clear_refused) begin
        overflowed <= 1'b0;
      end

      if (trace_lost) begin
        loss_age <= 3'd0;
      end else if (loss_age != 3'd7) begin
        loss_age <= loss_age + 3'd1;
      end

      if (forced_taken) begin
        first_restart <= 1'b0;
      end

      if (marked_sent) begin
        restart_age <= 5'd0;
      end else if (restart_age != 5'd31) begin
        restart_age <= restart_age + 5'd1;
      end

      if (bundle_sent) begin
        quiet <= 3'd0;
      end else if (quiet != 3'd4) begin
        quiet <= quiet + 3'd1;
      end

      // A restart bundle with no valid lane still moves the address
      if (bundle_sent) begin
        discontinuous <= 1'b0;
      end else if (bundle_c7.live || bundle_c7.restart) begin
        discontinuous <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Forced sync
  // --------------------------------------------------------------------------
  // A sync after reset, trace enable, a known address again or an overflow is
  // taken here. A periodic or requested sync is taken in C9, where the exact
  // byte count and queue fill are known, so every bundle leaves C8 ready for
  // both outcomes.
  logic       trace_on_needed;
  logic [4:0] tail_bound;

  assign trace_on_needed = discontinuous || bundle_c7.restart;
  assign forced_taken    = bundle_sent && (overflow_pending || forced_due);

  // BLOCK, targets and EXCEPTION at their longest
  assign tail_bound = 5'd3 + {4'd0, bundle_c7.isa}
                    + (has_target0 ? 5'd9 : 5'd0)
                    + (has_target1 ? 5'd9 : 5'd0)
                    + (bundle_c7.exception ? 5'd2 : 5'd0);

  // --------------------------------------------------------------------------
  // Reference pipeline
  // --------------------------------------------------------------------------
  // A bundle with no target, TRACE_ON or forced sync moves the reference to
  // its own address only if C9 gives it a sync. Until that is known, the next
  // bundle is compressed against both the reference before that bundle and
  // its address (prior), and C9 keeps the size that holds.
  logic [63:0] reference;
  logic [63:0] reference_c9;
  logic [63:0] reference_c10;
  logic        reference_load_c10;
  logic        valid_c10;
  logic [63:0] reference_after_c10;
  logic [63:0] reference_before;
  logic [63:0] reference_candidate;
  logic        reference_load;

  assign reference_after_c10 = (valid_c10 && (reference_load_c10 || soft_sync_c10)) ? reference_c10 : reference;
  assign reference_before    = (pkt_valid && pkt_reference_load) ? reference_c9 : reference_after_c10;

  assign reference_candidate = has_target1 ? bundle_c7.target1
                             : has_target0 ? bundle_c7.target0
                             : bundle_c7.pc0;
  assign reference_load      = bundle_sent && (has_target0 || trace_on_needed || forced_taken);

  always_ff @(posedge core_clk) begin
    reference     <= reference_after_c10;
    reference_c10 <= reference_c9;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_c7_n) begin
      valid_c10          <= 1'b0;
      reference_load_c10 <= 1'b0;
    end else begin
      valid_c10          <= pkt_valid;
      reference_load_c10 <= pkt_reference_load;
    end
  end

  // --------------------------------------------------------------------------
  // Address compression
  // --------------------------------------------------------------------------
  logic [2:0] trace_on_size;
  logic [2:0] trace_on_size_prior;
  logic [2:0] target0_size;
  logic [2:0] target0_size_prior;
  logic [2:0] target0_size_address;
  logic [2:0] target1_size;
  logic [7:0] target1_high;

  assign trace_on_size        = byte_index(high_byte(bundle_c7.pc0 ^ reference_before));
  assign trace_on_size_prior  = byte_index(high_byte(bundle_c7.pc0 ^ pkt_address));
  assign target0_size         = byte_index(high_byte(bundle_c7.target0 ^ reference_before));
  assign target0_size_prior   = byte_index(high_byte(bundle_c7.target0 ^ pkt_address));
  assign target0_size_address = byte_index(high_byte(bundle_c7.target0 ^ bundle_c7.pc0));
  assign target1_high         = high_byte(bundle_c7.target1 ^ bundle_c7.target0);
  assign target1_size         = byte_index(target1_high);

  // --------------------------------------------------------------------------
  // BLOCK and TARGET0
  // --------------------------------------------------------------------------
  // C9 writes the size into the TARGET0 header once the reference is known
  logic [12:0][7:0] block_target0;

  always_comb begin
    block_target0    = '0;
    block_target0[0] = HDR_BLOCK | {4'd0, bundle_c7.isa, bundle_c7.last_lane};
    block_target0[1] = bundle_c7.traced & live_mask;
    block_target0[2] = bundle_c7.discontinuity & live_mask;
    if (bundle_c7.isa) begin
      block_target0[3] = bundle_c7.size & live_mask;
      block_target0[4] = HDR_TARGET;
      for (int b = 0; b < 8; b++) begin
        block_target0[5+b] = bundle_c7.target0[8*b +: 8];
      end
    end else begin
      block_target0[3] = HDR_TARGET;
      for (int b = 0; b < 8; b++) begin
        block_target0[4+b] = bundle_c7.target0[8*b +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // TARGET1 and EXCEPTION
  // --------------------------------------------------------------------------
  logic [8:0][7:0]  target1_packet;
  logic [7:0]       target1_reach;
  logic [10:0][7:0] target1_exception;

  always_comb begin
    target1_packet[0] = HDR_TARGET | {5'd0, target1_size};
    for (int b = 0; b < 8; b++) begin
      target1_packet[1+b] = bundle_c7.target1[8*b +: 8];
    end
  end

  // target1_reach[b]: TARGET1 carries more than b address bytes
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      target1_reach[b] = |(target1_high >> b);
    end
  end

  // EXCEPTION follows TARGET1 directly, or stands first
  always_comb begin
    target1_exception = '0;
    if (has_target1) begin
      target1_exception[0] = target1_packet[0];
      target1_exception[1] = target1_packet[1];
      for (int k = 2; k < 9; k++) begin
        if (target1_reach[k-1]) begin
          target1_exception[k] = target1_packet[k];
        end
      end
      for (int k = 2; k < 10; k++) begin
        if (target1_high[k-2]) begin
          target1_exception[k] = HDR_EXCEPTION;
        end
      end
      for (int k = 3; k < 11; k++) begin
        if (target1_high[k-3]) begin
          target1_exception[k] = {2'b00, bundle_c7.excode};
        end
      end
    end else begin
      target1_exception[0] = HDR_EXCEPTION;
      target1_exception[1] = {2'b00, bundle_c7.excode};
    end
  end

  // --------------------------------------------------------------------------
  // Packet record
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_c7_n) begin
      pkt_valid <= 1'b0;
    end else begin
      pkt_valid <= bundle_sent;
    end
  end

  // ALIGN and SYNC take 35 of the 80 queue bytes. The fill bound counts the
  // queue now and the bundle in C10, and C9 adds the one that follows.
  logic signed [7:0] sync_slack;

  assign sync_slack = 8'(9'(QUEUE_BYTES - ALIGN_BYTES - SYNC_BYTES) - {4'd0, tail_bound} - {1'b0, fill_bound});

  // The record's fields are read only with pkt_valid, which needs a lane
  // traced in C7, so they load only behind one
  logic record_clk;

  te_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (emitted),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    pkt_forced_sync          <= forced_taken;
    pkt_soft_allowed         <= bundle_sent && !forced_taken;
    pkt_overflow             <= restart_sent;
    pkt_mark                 <= marked_sent;
    pkt_context              <= bundle_sent && context_changed;
    pkt_trace_on             <= bundle_sent && trace_on_needed;
    pkt_target0              <= bundle_sent && has_target0;
    pkt_target1              <= bundle_sent && has_target1;
    pkt_exception            <= bundle_sent && bundle_c7.exception;
    pkt_isa                  <= bundle_sent && bundle_c7.isa;
    pkt_reference_load       <= reference_load;
    pkt_sync_slack           <= sync_slack;
    pkt_trace_on_size        <= trace_on_size;
    pkt_trace_on_size_prior  <= trace_on_size_prior;
    pkt_target0_size         <= target0_size;
    pkt_target0_size_prior   <= target0_size_prior;
    pkt_target0_size_address <= target0_size_address;
    pkt_target1_size         <= target1_size;
    pkt_address              <= bundle_c7.pc0;
    reference_c9             <= reference_candidate;
    pkt_context_value        <= bundle_c7.context_value;
    pkt_timestamp            <= timestamp;
    pkt_block_target0        <= block_target0;
    pkt_target1_exception    <= target1_exception;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // A record skipped by the closed gate is never valid
  assert property (@(posedge core_clk) disable iff (reset_c7_n !== 1'b1)
                   !emitted |=> !pkt_valid);
`endif

endmodule
