// ============================================================================
// te_packer.sv : Byte packer from transfer register to FIFO words
// ============================================================================

module te_packer
  import te_pkg::*;
(
  input  logic                          enc_clk,
  input  logic                          enc_core_rst_n,

  // Transfer register
  input  logic [255:0]                  xfer_data,
  input  logic [1:0][4:0]               xfer_count,
  input  logic [1:0]                    xfer_mark,
  input  logic [1:0][3:0]               xfer_mark_pos,
  input  logic                          stream_idle,

  // FIFO write side
  input  logic [BYTE_POINTER-1:0]       write_pointer,
  input  logic [BYTE_POINTER-5:0]       read_pointer_enc,
  input  logic                          atb_rst_enc_n,
  input  logic                          close_request_enc,
  input  logic [BYTE_POINTER-5:0]       close_word_enc,
  output logic [5:0]                    write_end,
  output logic [FIFO_BANKS-1:0]         bank_write,
  output logic [FIFO_BANKS-1:0][ROW_BITS-1:0] bank_row,
  output logic [FIFO_BANKS-1:0][15:0]   bank_mask,
  output logic [FIFO_BANKS-1:0][127:0]  bank_data,

  // Free space and overflow
  output logic [BYTE_POINTER-1:0]       fifo_free_bytes,
  output logic                          fifo_drop
);

  localparam int WORD_POINTER = BYTE_POINTER - 4;

  // --------------------------------------------------------------------------
  // E1 capture
  // --------------------------------------------------------------------------
  logic [1:0][15:0][7:0]  half_data;
  logic [1:0][4:0]        half_count;
  logic [1:0]             half_mark;
  logic [1:0][3:0]        half_mark_pos;
  logic                   queue_idle;

  // The counts are captured without reset, to keep logic off the crossing.
  // The core reset clears the transfer register on core_clk, and E2 ignores
  // the capture while enc_core_rst_n is low.
  always_ff @(posedge enc_clk) begin
    half_data     <= xfer_data;
    half_count    <= xfer_count;
    half_mark     <= xfer_mark;
    half_mark_pos <= xfer_mark_pos;
    queue_idle    <= stream_idle;
  end

  // --------------------------------------------------------------------------
  // E2 mode
  // --------------------------------------------------------------------------
  logic        dropping;
  logic        core_reset;
  logic        core_reset_seen;
  logic        reset_first;
  logic        read_reset;
  logic [3:0]  offset;
  logic        restart0;
  logic        restart1;
  logic        no_restart;
  logic        close_match;
  logic        pad_close;
  logic        align_room;
  logic        align_close;
  logic        close;
  logic [5:0]  close_end;

  assign core_reset = !enc_core_rst_n;
  assign read_reset = !atb_rst_enc_n;
  assign offset     = write_pointer[3:0];

  // Restart mark while dropping
  assign restart0   = dropping && half_mark[0];
  assign restart1   = dropping && !half_mark[0] && half_mark[1];
  assign no_restart = dropping && !half_mark[0] && !half_mark[1];

  // Partial word close on request. The ALIGN close of a core reset takes
  // its edge and closes the word itself, which also answers the request.
  assign close_match = close_word_enc == write_pointer[BYTE_POINTER-1:4];
  assign pad_close   = !read_reset && !align_close && (offset != '0) && close_request_enc && close_match
                     && queue_idle;

  // The core reset writes ALIGN and PAD once, at its first enc_clk edge, and
  // on a word boundary too, as the reset may have cut a packet there. In an
  // ATB reset the read pointer moves past the word, so nothing is written.
  always_ff @(posedge enc_clk) begin
    core_reset_seen <= core_reset;
  end

  assign reset_first = core_reset && !core_reset_seen;
  assign align_room  = fifo_free_bytes >= BYTE_POINTER'(ALIGN_BYTES);
  assign align_close = reset_first && !read_reset && align_room;
  assign close       = pad_close || align_close;

  // ALIGN from byte 4 on runs into the next word
  assign close_end = (align_close && (offset > 4'd3)) ? 6'd32 : 6'd16;

  // --------------------------------------------------------------------------
  // E2 byte counts
  // --------------------------------------------------------------------------
  // Every count, end and rotation is formed for each mode straight from the
  // registers, and the mode selects among them, to keep the free space
  // compare off the adders.
  logic [4:0]  count0;
  logic [4:0]  count1;
  logic [4:0]  mark0;
  logic [4:0]  mark1;
  logic [5:0]  bytes_normal;
  logic [5:0]  bytes_restart0;
  logic [5:0]  bytes_restart1;
  logic [4:0]  tail_restart0;
  logic [5:0]  free_low;
  logic        free_large;
  logic        fits_normal;
  logic        fits_restart0;
  logic        fits_restart1;
  logic        fits;

  assign count0 = half_count[0];
  assign count1 = half_count[1];
  assign mark0  = {1'b0, half_mark_pos[0]};
  assign mark1  = {1'b0, half_mark_pos[1]};

  assign bytes_normal   = {1'b0, count0} + {1'b0, count1};
  assign bytes_restart0 = {1'b0, count0} + {1'b0, count1} - {1'b0, mark0};
  assign bytes_restart1 = {1'b0, count1} - {1'b0, mark1};
  assign tail_restart0  = count0 - mark0;

  // Free space check
  assign free_low      = {1'b0, fifo_free_bytes[4:0]};
  assign free_large    = fifo_free_bytes[BYTE_POINTER-1:5] != '0;
  assign fits_normal   = free_large || (free_low >= bytes_normal);
  assign fits_restart0 = free_large || (free_low >= bytes_restart0);
  assign fits_restart1 = free_large || (free_low >= bytes_restart1);

  always_comb begin
    if (restart0) begin
      fits = fits_restart0;
    end else if (restart1) begin
      fits = fits_restart1;
    end else begin
      fits = fits_normal;
    end
  end

  // --------------------------------------------------------------------------
  // E2 end of the write
  // --------------------------------------------------------------------------
  logic [5:0]  end_normal;
  logic [5:0]  end_restart0;
  logic [5:0]  end_restart1;
  logic [5:0]  end_full;

  assign end_normal   = {2'b0, offset} + bytes_normal;
  assign end_restart0 = {2'b0, offset} + bytes_restart0;
  assign end_restart1 = {2'b0, offset} + bytes_restart1;
  assign end_full     = {2'b0, offset} + free_low;

  always_comb begin
    if (close) begin
      write_end = close_end;
    end else if (core_reset || read_reset || no_restart) begin
      write_end = {2'b0, offset};
    end else if (!fits) begin
      write_end = end_full;
    end else if (restart0) begin
      write_end = end_restart0;
    end else if (restart1) begin
      write_end = end_restart1;
    end else begin
      write_end = end_normal;
    end
  end

  // --------------------------------------------------------------------------
  // E2 half 1 position and rotations
  // --------------------------------------------------------------------------
  logic [5:0]  split;
  logic [3:0]  rotate0;
  logic [3:0]  rotate1;

  always_comb begin
    if (restart0) begin
      split   = {2'b0, offset} + {1'b0, tail_restart0};
      rotate0 = offset - mark0[3:0];
      rotate1 = offset + tail_restart0[3:0];
    end else if (restart1) begin
      split   = {2'b0, offset};
      rotate0 = offset;
      rotate1 = offset - mark1[3:0];
    end else begin
      split   = {2'b0, offset} + {1'b0, count0};
      rotate0 = offset;
      rotate1 = offset + count0[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Drop and close state
  // --------------------------------------------------------------------------
  // A core reset with no room for ALIGN drops until the next RESTART mark,
  // whose ALIGN then follows the cut packet. Both resets together clear it.
  always_ff @(posedge enc_clk) begin
    if (core_reset) begin
      if (read_reset) begin
        dropping <= 1'b0;
      end else if (reset_first) begin
        dropping <= !align_room;
      end
    end else if (read_reset) begin
      dropping <= 1'b1;
    end else begin
      dropping <= no_restart || !fits;
    end
  end

  // Overflow restart owed to the packetizer: bytes were dropped and no
  // RESTART mark has been written since. A core reset clears it, and the
  // drop that the reset starts owes none, because the first restart after
  // the reset ends it. An ATB reset outside a core reset sets it.
  always_ff @(posedge enc_clk) begin
    if (core_reset) begin
      fifo_drop <= 1'b0;
    end else if (read_reset) begin
      fifo_drop <= 1'b1;
    end else if (!no_restart) begin
      fifo_drop <= !fits || (fifo_drop && !dropping && (half_mark == '0));
    end
  end

  // --------------------------------------------------------------------------
  // Free bytes after the write
  // --------------------------------------------------------------------------
  // The free word count is formed for each possible word step from the
  // registers, and the end of the write picks one of them.
  logic [WORD_POINTER-1:0]        free_words;
  logic [3:0][WORD_POINTER-1:0]   free_words_after;
  logic [1:0]                     word_step;

  assign free_words = {~read_pointer_enc[WORD_POINTER-1], read_pointer_enc[WORD_POINTER-2:0]} - write_pointer[BYTE_POINTER-1:4];

  for (genvar step = 0; step < 4; step++) begin : g_free
    assign free_words_after[step] = free_words - WORD_POINTER'(step);
  end

  assign word_step = write_end[5:4] + 2'(write_end[3:0] != '0);

  always_ff @(posedge enc_clk) begin
    if (read_reset) begin
      fifo_free_bytes <= '0;
    end else begin
      fifo_free_bytes <= {free_words_after[word_step], 4'd0 - write_end[3:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Rotation to the byte pointer
  // --------------------------------------------------------------------------
  // The ALIGN close clears the data ahead of the rotation, where the halves
  // arrive early, so the late rotation selects meet no extra gate.
  logic [1:0][15:0][7:0]  half_kept;
  logic [15:0][7:0]       rotated0;
  logic [15:0][7:0]       rotated1;

  assign half_kept = align_close ? '0 : half_data;

  always_comb begin
    for (int unsigned i = 0; i < 16; i++) begin
      rotated0[i] = half_kept[0][4'(i) - rotate0];
      rotated1[i] = half_kept[1][4'(i) - rotate1];
    end
  end

  // --------------------------------------------------------------------------
  // Close bytes
  // --------------------------------------------------------------------------
  // ALIGN from the byte pointer, then PAD
  logic [2:0][15:0][7:0]  close_fill;

  always_comb begin
    for (int unsigned word = 0; word < 3; word++) begin
      for (int unsigned i = 0; i < 16; i++) begin
        logic [5:0]  place;

        place = 6'(16 * word + i) - {2'b0, offset};

        if (pad_close || (align_close && (place > 6'(ALIGN_ZEROS)))) begin
          close_fill[word][i] = HDR_PAD;
        end else if (align_close && (place == 6'(ALIGN_ZEROS))) begin
          close_fill[word][i] = HDR_ALIGN_END;
        end else begin
          close_fill[word][i] = '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word masks and half select
  // --------------------------------------------------------------------------
  logic [2:0][15:0]  word_mask;
  logic [2:0][15:0]  word_upper;
  logic [2:0]        word_used;

  always_comb begin
    for (int unsigned i = 0; i < 16; i++) begin
      word_mask[0][i]  = (6'(i) >= {2'b0, offset}) && (6'(i) < write_end);
      word_mask[1][i]  = 6'(i + 16) < write_end;
      word_mask[2][i]  = 6'(i + 32) < write_end;
      word_upper[0][i] = 6'(i) >= split;
      word_upper[1][i] = 6'(i + 16) >= split;
      word_upper[2][i] = 1'b1;
    end
  end

  assign word_used[0] = write_end > {2'b0, offset};
  assign word_used[1] = write_end > 6'd16;
  assign word_used[2] = write_end > 6'd32;

  // --------------------------------------------------------------------------
  // Bank steering
  // --------------------------------------------------------------------------
  logic [BANK_BITS-1:0]  first_bank;
  logic [ROW_BITS-1:0]   first_row;
  logic [ROW_BITS-1:0]   next_row;

  assign first_bank = write_pointer[BANK_BITS+3:4];
  assign first_row  = write_pointer[BYTE_POINTER-2:BANK_BITS+4];
  assign next_row   = first_row + ROW_BITS'(1);

  for (genvar bank = 0; bank < FIFO_BANKS; bank++) begin : g_bank
    logic [BANK_BITS-1:0]  word;
    logic                  wrapped;
    logic [15:0]           upper;
    logic [15:0][7:0]      fill;

    assign word           = BANK_BITS'(bank) - first_bank;
    assign wrapped        = ({1'b0, first_bank} + {1'b0, word}) > (BANK_BITS + 1)'(FIFO_BANKS - 1);
    assign bank_row[bank] = wrapped ? next_row : first_row;

    always_comb begin
      case (word)
        BANK_BITS'(0): begin
          bank_write[bank] = word_used[0];
          bank_mask[bank]  = word_mask[0];
          upper            = word_upper[0];
          fill             = close_fill[0];
        end
        BANK_BITS'(1): begin
          bank_write[bank] = word_used[1];
          bank_mask[bank]  = word_mask[1];
          upper            = word_upper[1];
          fill             = close_fill[1];
        end
        BANK_BITS'(2): begin
          bank_write[bank] = word_used[2];
          bank_mask[bank]  = word_mask[2];
          upper            = word_upper[2];
          fill             = close_fill[2];
        end
        default: begin
          bank_write[bank] = 1'b0;
          bank_mask[bank]  = '0;
          upper            = '1;
          fill             = '0;
        end
      endcase
    end

    for (genvar i = 0; i < 16; i++) begin : g_byte
      assign bank_data[bank][8*i +: 8] = (upper[i] ? rotated1[i] : rotated0[i]) | fill[i];
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The registers hold any value until the core reset has acted, so each
  // check waits for a register that only the reset sets. The two reset
  // registers start at any value too, and a random start can show
  // enc_core_rst_n low for an edge before the core reset arrives. So a low
  // counts only as the eighth enc_clk edge in a row: the first two may be
  // start values, and the six after them span at least ten core_clk edges of
  // core_rst_n low, which also clears the byte queue that feeds these
  // registers.
  localparam int RESET_EDGES = 8;

  logic reset_acted;
  int   reset_low_edges;

  initial begin
    reset_acted     = 1'b0;
    reset_low_edges = 0;
  end

  // A plain always block, as the initial block writes the same registers
  always @(posedge enc_clk) begin
    if (!core_reset) begin
      reset_low_edges <= 0;
    end else if (reset_low_edges < RESET_EDGES) begin
      reset_low_edges <= reset_low_edges + 1;
    end
    if (core_reset && reset_low_edges >= RESET_EDGES - 1) begin
      reset_acted <= 1'b1;
    end
  end

  idle_queue_holds_no_byte : assert property (
    @(posedge enc_clk) disable iff (!enc_core_rst_n || !reset_acted)
    queue_idle |-> (half_count == '0)
  );

  mark_inside_half0 : assert property (
    @(posedge enc_clk) disable iff (!enc_core_rst_n || !reset_acted)
    half_mark[0] |-> ({1'b0, half_mark_pos[0]} < half_count[0])
  );

  mark_inside_half1 : assert property (
    @(posedge enc_clk) disable iff (!enc_core_rst_n || !reset_acted)
    half_mark[1] |-> ({1'b0, half_mark_pos[1]} < half_count[1])
  );
`endif

endmodule
