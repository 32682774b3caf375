// ============================================================================
// te_fifo.sv : Trace FIFO pointers, banks and read side
// ============================================================================

module te_fifo
  import te_pkg::*;
(
  input  logic                          enc_clk,
  input  logic                          atb_clk,
  input  logic                          enc_core_rst_n,
  input  logic                          atb_rst_n,
  input  logic                          scan_en,
  input  logic [15:0]                   config_idle_timeout,

  // Packer
  input  logic [5:0]                    write_end,
  input  logic [FIFO_BANKS-1:0]         bank_write,
  input  logic [FIFO_BANKS-1:0][ROW_BITS-1:0] bank_row,
  input  logic [FIFO_BANKS-1:0][15:0]   bank_mask,
  input  logic [FIFO_BANKS-1:0][127:0]  bank_data,
  output logic [BYTE_POINTER-1:0]       write_pointer,
  output logic [BYTE_POINTER-5:0]       read_pointer_enc,
  output logic                          atb_rst_enc_n,
  output logic                          close_request_enc,
  output logic [BYTE_POINTER-5:0]       close_word_enc,

  // Packetizer
  output logic                          atb_rst_atb_n,

  // ATB master
  input  logic                          fetch_ready,
  input  logic                          beat,
  output logic                          fetch_valid,
  output logic [127:0]                  fetch_data,

  // Flush
  input  logic                          atb_afvalid,
  output logic                          atb_afready
);

  localparam int WORD_POINTER = BYTE_POINTER - 4;

  logic                     atb_rst_q;
  logic [WORD_POINTER-1:0]  read_pointer;
  logic                     close_request;
  logic [WORD_POINTER-1:0]  close_word;

  // --------------------------------------------------------------------------
  // Read side state seen on enc_clk
  // --------------------------------------------------------------------------
  always_ff @(posedge atb_clk) begin
    atb_rst_q <= atb_rst_n;
  end

  assign atb_rst_atb_n = atb_rst_q;

  always_ff @(posedge enc_clk) begin
    atb_rst_enc_n     <= atb_rst_q;
    read_pointer_enc  <= read_pointer;
    close_request_enc <= close_request;
    close_word_enc    <= close_word;
  end

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------
  logic                          both_reset;
  logic [WORD_POINTER-1:0]       write_word;
  logic [2:0][WORD_POINTER-1:0]  next_word;
  logic [WORD_POINTER-1:0]       rounded_word;
  logic [WORD_POINTER-1:0]       end_word;
  logic                          clear_hold;
  logic                          pointer_clear;

  assign both_reset   = !enc_core_rst_n && !atb_rst_enc_n;
  assign write_word   = write_pointer[BYTE_POINTER-1:4];
  assign next_word[0] = write_word;
  assign next_word[1] = write_word + 1'b1;
  assign next_word[2] = write_word + WORD_POINTER'(2);
  assign rounded_word = (write_pointer[3:0] != '0) ? next_word[1] : next_word[0];

  always_comb begin
    case (write_end[5:4])
      2'd1:    end_word = next_word[1];
      2'd2:    end_word = next_word[2];
      default: end_word = next_word[0];
    endcase
  end

  // The partial word is abandoned in an ATB reset, because the read pointer
  // follows the write pointer past it.
  always_ff @(posedge enc_clk) begin
    if (both_reset) begin
      write_pointer <= '0;
    end else if (!atb_rst_enc_n) begin
      write_pointer <= {rounded_word, 4'd0};
    end else begin
      write_pointer <= {end_word, write_end[3:0]};
    end
  end

  // Clear flag held for two enc_clk cycles so that an atb_clk edge sees it
  always_ff @(posedge enc_clk) begin
    clear_hold    <= both_reset;
    pointer_clear <= both_reset || clear_hold;
  end

  // --------------------------------------------------------------------------
  // Write side state seen on atb_clk
  // --------------------------------------------------------------------------
  logic [BYTE_POINTER-1:0]  write_pointer_atb;
  logic                     pointer_clear_atb;
  logic [15:0]              timeout_limit;
  logic [WORD_POINTER-1:0]  complete_words;
  logic                     partial_word;

  always_ff @(posedge atb_clk) begin
    write_pointer_atb <= write_pointer;
    pointer_clear_atb <= pointer_clear;
    timeout_limit     <= config_idle_timeout;
  end

  assign complete_words = write_pointer_atb[BYTE_POINTER-1:4];
  assign partial_word   = write_pointer_atb[3:0] != '0;

  // --------------------------------------------------------------------------
  // Read pointer and fetch
  // --------------------------------------------------------------------------
  logic                     words_ready;
  logic                     fetch;
  logic [BANK_BITS-1:0]     fetch_bank;
  logic [WORD_POINTER-1:0]  sent_pointer;

  assign words_ready = complete_words != read_pointer;
  assign fetch       = atb_rst_q && !pointer_clear_atb && words_ready && fetch_ready;

  // The read side also follows the clear flag, because a clear from both
  // resets can reach the write pointer after atb_rst_n has been released.
  always_ff @(posedge atb_clk) begin
    if (!atb_rst_n || pointer_clear_atb) begin
      read_pointer <= complete_words;
      sent_pointer <= complete_words;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (beat) begin
        sent_pointer <= sent_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge atb_clk) begin
    if (!atb_rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch;
    end
  end

  always_ff @(posedge atb_clk) begin
    fetch_bank <= read_pointer[BANK_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------
  logic                     flush_active;
  logic                     flush_settle;
  logic                     flush_start;
  logic                     flush_match;
  logic                     pointer_still;
  logic                     flush_done;
  logic [WORD_POINTER-1:0]  flush_target;
  logic [BYTE_POINTER-1:0]  flush_pointer;

  // At the request edge the write pointer copy here is one atb_clk cycle
  // old, so the target is taken again one cycle later, from the pointer of
  // the request edge. In that cycle the first target holds only if the
  // pointer has not moved, which keeps an idle flush as fast as before.
  assign flush_start   = atb_rst_q && atb_afvalid && !flush_active && !atb_afready;
  assign flush_match   = sent_pointer == flush_target;
  assign pointer_still = write_pointer_atb == flush_pointer;
  assign flush_done    = flush_active && flush_match && (!flush_settle || pointer_still);

  always_ff @(posedge atb_clk) begin
    if (!atb_rst_n) begin
      flush_active <= 1'b0;
      flush_settle <= 1'b0;
      atb_afready  <= 1'b0;
    end else begin
      flush_active <= flush_start || (flush_active && !flush_done);
      flush_settle <= flush_start;
      atb_afready  <= flush_done;
    end
  end

  always_ff @(posedge atb_clk) begin
    if (flush_start || flush_settle || pointer_clear_atb) begin
      flush_target <= complete_words + WORD_POINTER'(partial_word);
    end
  end

  always_ff @(posedge atb_clk) begin
    if (flush_start) begin
      flush_pointer <= write_pointer_atb;
    end
  end

  // --------------------------------------------------------------------------
  // Idle time-out and close request
  // --------------------------------------------------------------------------
  logic         idle_partial;
  logic         idle_expired;
  logic [15:0]  idle_cycles;

  assign idle_partial = !words_ready && partial_word;
  assign idle_expired = (timeout_limit != '0) && (idle_cycles >= timeout_limit);

  always_ff @(posedge atb_clk) begin
    if (!atb_rst_n || !idle_partial) begin
      idle_cycles <= '0;
    end else if (idle_cycles != '1) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  always_ff @(posedge atb_clk) begin
    if (!atb_rst_n) begin
      close_request <= 1'b0;
    end else begin
      close_request <= idle_partial && (flush_active || idle_expired);
    end
  end

  // The request names its word, so that it cannot close a later word while
  // it is still high after the close.
  always_ff @(posedge atb_clk) begin
    close_word <= complete_words;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [FIFO_BANKS-1:0]         bank_read;
  logic [FIFO_BANKS-1:0][127:0]  read_data;

  for (genvar bank = 0; bank < FIFO_BANKS; bank++) begin : g_bank
    logic  write_clk;
    logic  read_clk;

    assign bank_read[bank] = fetch && (read_pointer[BANK_BITS-1:0] == BANK_BITS'(bank));

    te_clock_gate u_write_gate (
      .clk         (enc_clk),
      .enable      (bank_write[bank]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    te_clock_gate u_read_gate (
      .clk         (atb_clk),
      .enable      (bank_read[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    // Bytes 0 to 7
    te_fifo_ram u_low (
      .write_clk    (write_clk),
      .write_enable (bank_write[bank]),
      .write_row    (bank_row[bank]),
      .write_mask   (bank_mask[bank][7:0]),
      .write_data   (bank_data[bank][63:0]),
      .read_clk     (read_clk),
      .read_enable  (bank_read[bank]),
      .read_row     (read_pointer[WORD_POINTER-2:BANK_BITS]),
      .read_data    (read_data[bank][63:0])
    );

    // Bytes 8 to 15
    te_fifo_ram u_high (
      .write_clk    (write_clk),
      .write_enable (bank_write[bank]),
      .write_row    (bank_row[bank]),
      .write_mask   (bank_mask[bank][15:8]),
      .write_data   (bank_data[bank][127:64]),
      .read_clk     (read_clk),
      .read_enable  (bank_read[bank]),
      .read_row     (read_pointer[WORD_POINTER-2:BANK_BITS]),
      .read_data    (read_data[bank][127:64])
    );
  end

  assign fetch_data = read_data[fetch_bank];

endmodule
