// ============================================================================
// te_byte_queue.sv : C9 offsets, C10 steering, byte queue, transfer
// ============================================================================

module te_byte_queue
  import te_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     scan_en,
  input  logic                     reset_c7_n,
  input  logic                     phase_odd,
  input  logic                     phase_advance,
  input  logic [BYTE_POINTER-1:0]  fifo_free_bytes,

  // Packetizer
  input  logic                     bundle_sent,
  input  logic                     pkt_valid,
  input  logic                     pkt_forced_sync,
  input  logic                     pkt_soft_allowed,
  input  logic                     pkt_overflow,
  input  logic                     pkt_mark,
  input  logic                     pkt_context,
  input  logic                     pkt_trace_on,
  input  logic                     pkt_target0,
  input  logic                     pkt_target1,
  input  logic                     pkt_exception,
  input  logic                     pkt_isa,
  input  logic                     pkt_reference_load,
  input  logic signed [7:0]        pkt_sync_slack,
  input  logic [2:0]               pkt_trace_on_size,
  input  logic [2:0]               pkt_trace_on_size_prior,
  input  logic [2:0]               pkt_target0_size,
  input  logic [2:0]               pkt_target0_size_prior,
  input  logic [2:0]               pkt_target0_size_address,
  input  logic [2:0]               pkt_target1_size,
  input  logic [63:0]              pkt_address,
  input  logic [CONTEXT_BITS-1:0]  pkt_context_value,
  input  logic [63:0]              pkt_timestamp,
  input  logic [12:0][7:0]         pkt_block_target0,
  input  logic [10:0][7:0]         pkt_target1_exception,
  output logic                     queue_drop,
  output logic                     restart_room,
  output logic                     soft_sync_c10,
  output logic [7:0]               fill_bound,

  // Sync scheduler
  input  logic                     request_due,
  input  logic [6:0]               period_short,
  input  logic [6:0]               period_gap,
  output logic                     soft_taken,
  output logic                     bundle_c10,
  output logic                     sync_c10,
  output logic [5:0]               bytes_c10,

  // Transfer register
  output logic [255:0]             xfer_data,
  output logic [1:0][4:0]          xfer_count,
  output logic [1:0]               xfer_mark,
  output logic [1:0][3:0]          xfer_mark_pos,
  output logic                     stream_idle
);

  localparam int ROWS           = QUEUE_BYTES / 16;
  localparam int HEAD_BYTES     = ALIGN_BYTES + 1 + SYNC_BYTES;
  localparam int TAIL_BYTES     = 24;
  localparam int RESTART_BUNDLE = HEAD_BYTES + TAIL_BYTES;
  localparam int WINDOW         = 16;
  localparam int TARGET1_PAD    = (TAIL_BYTES - 11) * 8;
  localparam int HEAD_PAD       = (64 - HEAD_BYTES) * 8;
  localparam int TAIL_PAD       = (48 - TAIL_BYTES) * 8;
  localparam int INDEX_ROWS     = 8;

  // --------------------------------------------------------------------------
  // Reset along the stages
  // --------------------------------------------------------------------------
  logic reset_c8_n;
  logic reset_c9_n;

  always_ff @(posedge core_clk) begin
    reset_c8_n <= reset_c7_n;
    reset_c9_n <= reset_c8_n;
  end

  // --------------------------------------------------------------------------
  // Queue state
  // --------------------------------------------------------------------------
  logic [ROWS-1:0][15:0][7:0] ring;
  logic [6:0]                 occupancy;
  logic [2:0]                 read_row;
  logic [3:0]                 read_col;
  logic [2:0]                 write_row;
  logic [3:0]                 write_col;
  logic                       dropping;

  logic                       s10_valid;
  logic                       s10_sync;
  logic                       s10_soft;
  logic                       s10_reference_load;
  logic                       s10_overflow;
  logic                       s10_mark;
  logic [5:0]                 s10_total;
  logic [HEAD_BYTES-1:0][7:0] s10_head;
  logic [TAIL_BYTES-1:0][7:0] s10_tail;
  logic [3:0]                 s10_start_col;
  logic [2:0]                 s10_start_row;
  logic [5:0]                 s10_tail_shift;
  logic [6:0]                 s10_end_col;

  // --------------------------------------------------------------------------
  // C9 periodic and requested sync
  // --------------------------------------------------------------------------
  // The count since the last RESTART slot is exact here: the bundle in C10
  // has its length, and every older one is in the scheduler's gap. C8 has
  // already taken the queue fill and the bundle then in C10 off the room for
  // the sync, so only the bundle now in C10 is added. The bound assumes no
  // release, so it holds through a phase hold.
  logic [5:0] prior_bytes;
  logic       period_due;
  logic       sync_fits;
  logic       sync;

  assign prior_bytes = s10_valid ? s10_total : 6'd0;
  assign fill_bound  = {1'b0, occupancy} + {2'd0, prior_bytes};
  assign period_due  = (s10_valid && s10_sync) ? ({1'b0, s10_total} >= period_short)
                                               : ({1'b0, prior_bytes} >= period_gap);
  assign sync_fits   = $signed({2'b00, prior_bytes}) <= pkt_sync_slack;
  assign soft_taken  = pkt_valid && pkt_soft_allowed && (request_due || period_due) && sync_fits;
  assign sync        = pkt_forced_sync || soft_taken;

  // --------------------------------------------------------------------------
  // C9 address sizes
  // --------------------------------------------------------------------------
  // The prior sizes hold when the bundle in C10 took a sync without moving
  // the reference otherwise.
  logic       use_prior;
  logic [2:0] trace_on_size;
  logic [2:0] target0_size_reference;
  logic [2:0] target0_size_plain;

  assign use_prior              = s10_valid && !s10_reference_load && s10_soft;
  assign trace_on_size          = use_prior ? pkt_trace_on_size_prior : pkt_trace_on_size;
  assign target0_size_reference = use_prior ? pkt_target0_size_prior : pkt_target0_size;
  assign target0_size_plain     = pkt_trace_on ? pkt_target0_size_address : target0_size_reference;

  // --------------------------------------------------------------------------
  // C9 slot lengths, with and without a sync
  // --------------------------------------------------------------------------
  logic [5:0] restart_bytes;
  logic [3:0] context_bytes;
  logic [3:0] trace_on_bytes;
  logic [3:0] plain_bytes;
  logic [3:0] block_bytes;
  logic [3:0] target0_bytes_sync;
  logic [3:0] target0_bytes_plain;
  logic [3:0] target1_bytes;
  logic [3:0] exception_bytes;
  logic [3:0] tail_split_sync;
  logic [3:0] tail_split_plain;
  logic [5:0] total_sync;
  logic [5:0] total_plain;
  logic [5:0] total_bytes;

  assign restart_bytes       = pkt_overflow ? 6'(HEAD_BYTES) : 6'(HEAD_BYTES - 1);
  assign context_bytes       = pkt_context ? 4'(CONTEXT_BYTES) : 4'd0;
  assign trace_on_bytes      = pkt_trace_on ? {1'b0, trace_on_size} + 4'd2 : 4'd0;
  assign plain_bytes         = context_bytes + trace_on_bytes;
  assign block_bytes         = pkt_isa ? 4'd4 : 4'd3;
  assign target0_bytes_sync  = pkt_target0 ? {1'b0, pkt_target0_size_address} + 4'd2 : 4'd0;
  assign target0_bytes_plain = pkt_target0 ? {1'b0, target0_size_plain} + 4'd2 : 4'd0;
  assign target1_bytes       = pkt_target1 ? {1'b0, pkt_target1_size} + 4'd2 : 4'd0;
  assign exception_bytes     = pkt_exception ? 4'd2 : 4'd0;
  assign tail_split_sync     = block_bytes + target0_bytes_sync;
  assign tail_split_plain    = block_bytes + target0_bytes_plain;
  assign total_sync          = restart_bytes + {2'd0, tail_split_sync} + {2'd0, target1_bytes} + {2'd0, exception_bytes};
  assign total_plain         = {2'd0, plain_bytes} + {2'd0, tail_split_plain} + {2'd0, target1_bytes} + {2'd0, exception_bytes};
  assign total_bytes         = sync ? total_sync : total_plain;

  // --------------------------------------------------------------------------
  // C9 head: RESTART, or CONTEXT and TRACE_ON
  // --------------------------------------------------------------------------
  logic [4:0][7:0]               context_field;
  logic [SYNC_BYTES-1:0][7:0]    sync_packet;
  logic [CONTEXT_BYTES-1:0][7:0] context_packet;
  logic [8:0][7:0]               trace_on_packet;
  logic [HEAD_BYTES-1:0][7:0]    restart_slot;
  logic [HEAD_BYTES-1:0][7:0]    plain_head;
  logic [HEAD_BYTES-1:0][7:0]    head;

  assign context_field[0] = pkt_context_value[28:21];
  assign context_field[1] = pkt_context_value[36:29];
  assign context_field[2] = pkt_context_value[12:5];
  assign context_field[3] = pkt_context_value[20:13];
  // Bit 5 is always 1, so that byte 4 is never 0x00 or 0x80 and a SYNC can
  // never hold the ALIGN sequence
  assign context_field[4] = {3'b001, pkt_context_value[0], pkt_context_value[2:1], pkt_context_value[4:3]};

  always_comb begin
    sync_packet[0]     = HDR_SYNC;
    context_packet[0]  = HDR_CONTEXT;
    trace_on_packet[0] = HDR_TRACE_ON | {5'd0, trace_on_size};
    for (int b = 0; b < 8; b++) begin
      sync_packet[1+b]     = pkt_address[8*b +: 8];
      sync_packet[14+b]    = pkt_timestamp[8*b +: 8];
      trace_on_packet[1+b] = pkt_address[8*b +: 8];
    end
    for (int b = 0; b < 5; b++) begin
      sync_packet[9+b]    = context_field[b];
      context_packet[1+b] = context_field[b];
    end
  end

  always_comb begin
    restart_slot              = '0;
    restart_slot[ALIGN_ZEROS] = HDR_ALIGN_END;
    if (pkt_overflow) begin
      restart_slot[ALIGN_BYTES] = HDR_OVERFLOW;
      for (int k = 0; k < SYNC_BYTES; k++) begin
        restart_slot[ALIGN_BYTES+1+k] = sync_packet[k];
      end
    end else begin
      for (int k = 0; k < SYNC_BYTES; k++) begin
        restart_slot[ALIGN_BYTES+k] = sync_packet[k];
      end
    end
  end

  // Bytes past the head are cleared, so that C10 can merge head and tail
  // with an OR
  always_comb begin
    plain_head = '0;
    if (pkt_context) begin
      for (int k = 0; k < CONTEXT_BYTES; k++) begin
        plain_head[k] = context_packet[k];
      end
      for (int k = 0; k < 9; k++) begin
        plain_head[CONTEXT_BYTES+k] = trace_on_packet[k];
      end
    end else begin
      for (int k = 0; k < 9; k++) begin
        plain_head[k] = trace_on_packet[k];
      end
    end
    for (int k = 0; k < HEAD_BYTES; k++) begin
      if (6'(k) >= {2'd0, plain_bytes}) begin
        plain_head[k] = 8'd0;
      end
    end
  end

  assign head = sync ? restart_slot : plain_head;

  // --------------------------------------------------------------------------
  // C9 tail: BLOCK and TARGET0, then TARGET1 and EXCEPTION
  // --------------------------------------------------------------------------
  // The TARGET0 size, and so the place of TARGET1, can differ with the sync,
  // so the tail is built both ways and chosen last.
  logic [12:0][7:0]           block_target0_sync;
  logic [12:0][7:0]           block_target0_plain;
  logic [TAIL_BYTES-1:0][7:0] target1_sync;
  logic [TAIL_BYTES-1:0][7:0] target1_plain;
  logic [TAIL_BYTES-1:0][7:0] tail_sync;
  logic [TAIL_BYTES-1:0][7:0] tail_plain;
  logic [TAIL_BYTES-1:0][7:0] tail;

  always_comb begin
    block_target0_sync  = pkt_block_target0;
    block_target0_plain = pkt_block_target0;
    if (pkt_isa) begin
      block_target0_sync[4][2:0]  = pkt_target0_size_address;
      block_target0_plain[4][2:0] = target0_size_plain;
    end else begin
      block_target0_sync[3][2:0]  = pkt_target0_size_address;
      block_target0_plain[3][2:0] = target0_size_plain;
    end
  end

  assign target1_sync  = {{TARGET1_PAD{1'b0}}, pkt_target1_exception} << {tail_split_sync, 3'b000};
  assign target1_plain = {{TARGET1_PAD{1'b0}}, pkt_target1_exception} << {tail_split_plain, 3'b000};

  always_comb begin
    for (int j = 0; j < TAIL_BYTES; j++) begin
      if (j < 13 && 4'(j) < tail_split_sync) begin
        tail_sync[j] = block_target0_sync[j < 13 ? j : 0];
      end else begin
        tail_sync[j] = target1_sync[j];
      end
      if (j < 13 && 4'(j) < tail_split_plain) begin
        tail_plain[j] = block_target0_plain[j < 13 ? j : 0];
      end else begin
        tail_plain[j] = target1_plain[j];
      end
    end
  end

  assign tail = sync ? tail_sync : tail_plain;

  // --------------------------------------------------------------------------
  // C9 write position
  // --------------------------------------------------------------------------
  // The bundle in C10 is taken as written. If it is dropped instead, the queue
  // is dropping and this bundle is dropped too, so the guess costs nothing.
  logic [4:0] start_col_sum;
  logic [3:0] start_col;
  logic [3:0] start_row_sum;
  logic [2:0] start_row;
  logic [5:0] tail_shift;
  logic [6:0] end_col;

  assign start_col_sum = {1'b0, write_col} + {1'b0, prior_bytes[3:0]};
  assign start_col     = start_col_sum[3:0];
  assign start_row_sum = {1'b0, write_row} + {2'd0, prior_bytes[5:4]} + {3'd0, start_col_sum[4]};
  assign start_row     = (start_row_sum >= 4'(ROWS)) ? 3'(start_row_sum - 4'(ROWS)) : start_row_sum[2:0];
  assign tail_shift    = sync ? {2'd0, start_col} + restart_bytes : {2'd0, start_col} + {2'd0, plain_bytes};
  assign end_col       = sync ? {3'd0, start_col} + {1'b0, total_sync} : {3'd0, start_col} + {1'b0, total_plain};

  // --------------------------------------------------------------------------
  // C9 to C10 registers
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_c8_n) begin
      s10_valid <= 1'b0;
      s10_soft  <= 1'b0;
    end else begin
      s10_valid <= pkt_valid;
      s10_soft  <= soft_taken;
    end
  end

  assign soft_sync_c10 = s10_soft;

  // The C10 fields are read only with s10_valid, so they load only behind a
  // valid packet record
  logic fields_c10_clk;

  te_clock_gate u_fields_c10_gate (
    .clk         (core_clk),
    .enable      (pkt_valid),
    .test_enable (scan_en),
    .gated_clk   (fields_c10_clk)
  );

  always_ff @(posedge fields_c10_clk) begin
    s10_sync           <= sync;
    s10_overflow       <= pkt_overflow;
    s10_mark           <= pkt_mark;
    s10_reference_load <= pkt_reference_load;
    s10_total      <= total_bytes;
    s10_head       <= head;
    s10_tail       <= tail;
    s10_start_col  <= start_col;
    s10_start_row  <= start_row;
    s10_tail_shift <= tail_shift;
    s10_end_col    <= end_col;
  end

  // --------------------------------------------------------------------------
  // C10 steering
  // --------------------------------------------------------------------------
  // Head and tail are shifted by their column alone. Their rows are taken
  // apart in the row placement, which keeps the shifters at four stages.
  logic [3:0][15:0][7:0]       head_shifted;
  logic [2:0][15:0][7:0]       tail_shifted;
  logic [1:0]                  tail_row;
  logic [INDEX_ROWS*16-1:0]    placed_enable;
  logic [ROWS-1:0][2:0]        row_chunk;
  logic [ROWS-1:0][15:0][7:0]  row_data;

  assign head_shifted = {{HEAD_PAD{1'b0}}, s10_head} << {s10_start_col, 3'b000};
  assign tail_shifted = {{TAIL_PAD{1'b0}}, s10_tail} << {s10_tail_shift[3:0], 3'b000};
  assign tail_row     = s10_tail_shift[5:4];

  // Sized for every value of the three-bit row chunk, so that the rows that
  // only an unreset start row can name read 0 instead of past the end
  always_comb begin
    placed_enable = '0;
    for (int w = 0; w < QUEUE_BYTES; w++) begin
      placed_enable[w] = (7'(w) >= {3'd0, s10_start_col}) && (7'(w) < s10_end_col);
    end
  end

  // Write pointer after the bundle
  logic [3:0] next_row_sum;
  logic [2:0] next_row;

  assign next_row_sum = {1'b0, s10_start_row} + {1'b0, s10_end_col[6:4]};
  assign next_row     = (next_row_sum >= 4'(ROWS)) ? 3'(next_row_sum - 4'(ROWS)) : next_row_sum[2:0];

  // Chunk of the bundle that lands in each queue row
  always_comb begin
    for (int g = 0; g < ROWS; g++) begin
      if (3'(g) >= s10_start_row) begin
        row_chunk[g] = 3'(g) - s10_start_row;
      end else begin
        row_chunk[g] = 3'(g + ROWS) - s10_start_row;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < ROWS; g++) begin
      row_data[g] = '0;
      for (int c = 0; c < 4; c++) begin
        if (row_chunk[g] == 3'(c)) begin
          row_data[g] = row_data[g] | head_shifted[c];
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (row_chunk[g] == {1'b0, tail_row} + 3'(c)) begin
          row_data[g] = row_data[g] | tail_shifted[c];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // C10 admission
  // --------------------------------------------------------------------------
  logic       admit;
  logic       drop_now;
  logic [7:0] fill_after;
  logic       fits_held;
  logic       fits_released;

  // The bytes released at this edge make room for the bundle. A queue of
  // fewer than 16 bytes empties, and then any bundle fits either way.
  assign fill_after    = {1'b0, occupancy} + {2'd0, s10_total};
  assign fits_held     = fill_after <= 8'(QUEUE_BYTES);
  assign fits_released = fill_after <= 8'(QUEUE_BYTES + 16);
  assign admit         = s10_valid && (fits_held || (phase_advance && fits_released)) && (!dropping || s10_overflow);
  assign drop_now   = s10_valid && !admit && (!dropping || s10_overflow);

  // Bundles that are dropped count too. A drop is always followed by an
  // overflow restart, whose SYNC sets the count again before any bundle
  // after the drop is written.
  assign bundle_c10 = s10_valid;
  assign sync_c10   = s10_sync;
  assign bytes_c10  = s10_total;

  // Every ring row is written only on admission, which needs a bundle in
  // C10, so each row's gate opens from s10_valid
  for (genvar g = 0; g < ROWS; g++) begin : g_row
    logic row_clk;

    te_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (s10_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int j = 0; j < 16; j++) begin
        if (admit && placed_enable[{row_chunk[g], 4'(j)}]) begin
          ring[g][j] <= row_data[g][j];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------
  logic [4:0]       release_bytes;
  logic [4:0]       released_now;
  logic [2:0]       read_row_next;
  logic [INDEX_ROWS-1:0][15:0][7:0] ring_rows;
  logic [15:0][7:0] column_data;
  logic [15:0][7:0] release_data;
  logic [6:0]       occupancy_released;
  logic [6:0]       occupancy_written;
  logic [6:0]       occupancy_both;

  assign release_bytes      = (occupancy >= 7'd16) ? 5'd16 : occupancy[4:0];
  assign released_now       = phase_advance ? release_bytes : 5'd0;
  assign read_row_next      = (read_row == 3'(ROWS - 1)) ? 3'd0 : read_row + 3'd1;
  assign occupancy_released = occupancy - {2'd0, release_bytes};
  assign occupancy_written  = occupancy + (admit ? {1'b0, s10_total} : 7'd0);
  assign occupancy_both     = occupancy_released + (admit ? {1'b0, s10_total} : 7'd0);

  // Rows past the ring read 0, which only the read row before the core reset
  // can select
  assign ring_rows = {{(INDEX_ROWS-ROWS)*128{1'b0}}, ring};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      column_data[j] = (4'(j) >= read_col) ? ring_rows[read_row][j] : ring_rows[read_row_next][j];
    end
    for (int k = 0; k < 16; k++) begin
      release_data[k] = column_data[4'(k) + read_col];
    end
  end

  // --------------------------------------------------------------------------
  // Queue pointers and drop state
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!reset_c9_n) begin
      occupancy  <= '0;
      read_row   <= '0;
      read_col   <= '0;
      write_row  <= '0;
      write_col  <= '0;
      dropping   <= 1'b0;
      queue_drop <= 1'b0;
    end else begin
      // phase_advance comes late from the clock generator and selects last
      occupancy <= phase_advance ? occupancy_both : occupancy_written;

      // A short queue empties, so the read pointer meets the write pointer
      if (phase_advance) begin
        if (occupancy >= 7'd16) begin
          read_row <= read_row_next;
        end else begin
          read_row <= write_row;
          read_col <= write_col;
        end
      end

      if (admit) begin
        write_row <= next_row;
        write_col <= s10_end_col[3:0];
      end

      if (drop_now) begin
        dropping <= 1'b1;
      end else if (admit && s10_overflow) begin
        dropping <= 1'b0;
      end

      queue_drop <= drop_now;
    end
  end

  // --------------------------------------------------------------------------
  // Restart mark
  // --------------------------------------------------------------------------
  logic       mark_valid;
  logic [6:0] mark_distance;
  logic       mark_release;

  // A marked restart enters a queue of at most 20 bytes, or the empty queue
  // after a reset, so a second mark never waits behind the first.
  assign mark_release = mark_valid && (mark_distance < 7'd16);

  always_ff @(posedge core_clk) begin
    if (!reset_c9_n) begin
      mark_valid    <= 1'b0;
      mark_distance <= '0;
    end else if (admit && s10_mark) begin
      mark_valid    <= 1'b1;
      mark_distance <= phase_advance ? occupancy_released : occupancy;
    end else if (phase_advance && mark_valid) begin
      if (mark_release) begin
        mark_valid <= 1'b0;
      end else begin
        mark_distance <= mark_distance - 7'd16;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transfer register
  // --------------------------------------------------------------------------
  logic [1:0][15:0][7:0] transfer_data;
  logic                  half;

  assign half = !phase_odd;

  // Each half loads at every other phase step
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_clk;

    te_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (phase_advance && (half == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      transfer_data[h] <= release_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_c9_n) begin
      xfer_count    <= '0;
      xfer_mark     <= '0;
      xfer_mark_pos <= '0;
    end else if (phase_advance) begin
      xfer_count[half]    <= release_bytes;
      xfer_mark[half]     <= mark_release;
      xfer_mark_pos[half] <= mark_distance[3:0];
    end
  end

  assign xfer_data = transfer_data;

  always_ff @(posedge core_clk) begin
    if (!reset_c9_n) begin
      stream_idle <= 1'b1;
    end else begin
      stream_idle <= !bundle_sent && !pkt_valid && !s10_valid && (occupancy == 7'd0) && (xfer_count == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Bytes in flight for the overflow restart
  // --------------------------------------------------------------------------
  // Bytes stay counted for 16 cycles after their release. The packer must
  // show a released byte in fifo_free_bytes within 14 of them, as the room
  // check itself is two cycles old.
  logic [WINDOW-1:0][4:0] release_history;
  logic [8:0]             window_bytes;
  logic [BYTE_POINTER-1:0] free_bytes;
  logic [9:0]             in_flight;
  logic [8:0]             window_aged;
  logic                   queue_small;

  // Crossing register from enc_clk
  always_ff @(posedge core_clk) begin
    free_bytes <= fifo_free_bytes;
  end

  assign window_aged = window_bytes - {4'd0, release_history[WINDOW-1]};

  always_ff @(posedge core_clk) begin
    if (!reset_c9_n) begin
      release_history <= '0;
      window_bytes    <= '0;
      in_flight       <= '0;
      queue_small     <= 1'b0;
      restart_room    <= 1'b0;
    end else begin
      release_history <= {release_history[WINDOW-2:0], released_now};
      window_bytes    <= phase_advance ? window_aged + {4'd0, release_bytes} : window_aged;
      in_flight       <= {3'd0, occupancy} + {1'b0, window_bytes};
      queue_small     <= occupancy <= 7'(QUEUE_BYTES - RESTART_BUNDLE);
      restart_room    <= queue_small && ({(16 - BYTE_POINTER)'(0), free_bytes} >= {6'd0, in_flight} + 16'(RESTART_BUNDLE));
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The registers hold any value until the core reset has acted, so the
  // checks wait for a register that only the reset sets. The carried stage
  // resets start at any value too, and a random start can hold reset_c9_n
  // low for an edge before the core reset arrives, with C10 still holding
  // its start state. So a low counts only as the tenth edge in a row: then
  // core_rst_n and reset_c1_n to reset_c9_n were all low at one edge.
  localparam int RESET_EDGES = 10;

  logic reset_acted;
  int   reset_low_edges;

  initial begin
    reset_acted     = 1'b0;
    reset_low_edges = 0;
  end

  // A plain always block, as the initial block writes the same registers
  always @(posedge core_clk) begin
    if (reset_c9_n) begin
      reset_low_edges <= 0;
    end else if (reset_low_edges < RESET_EDGES) begin
      reset_low_edges <= reset_low_edges + 1;
    end
    if (!reset_c9_n && reset_low_edges >= RESET_EDGES - 1) begin
      reset_acted <= 1'b1;
    end
  end

  // Every bundle that is written starts at the write pointer
  assert property (@(posedge core_clk) disable iff (!reset_c9_n || !reset_acted)
                   admit |-> (s10_start_row == write_row) && (s10_start_col == write_col));

  // Closed C10 and row gates never skip a valid bundle or an admission
  assert property (@(posedge core_clk) disable iff (!reset_c9_n || !reset_acted)
                   !pkt_valid |=> !s10_valid);

  assert property (@(posedge core_clk) disable iff (!reset_c9_n || !reset_acted)
                   !s10_valid |-> !admit);
`endif

endmodule
