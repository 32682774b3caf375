// ============================================================================
// te_packer_reset_drop_tb.sv : Packer close and drop at a core reset
// ============================================================================

module te_packer_reset_drop_tb;

  import te_pkg::*;

  localparam int WORD_POINTER = BYTE_POINTER - 4;
  localparam int FIFO_BYTES   = FIFO_WORDS * 16;
  localparam int RESET_CYCLES = 8;

  // Fill of the bank image
  localparam logic [7:0] UNWRITTEN = 8'h5A;

  // ==========================================================================
  // Clock
  // ==========================================================================
  // enc_clk at two core_clk cycles of the top-level bench
  logic enc_clk = 1'b0;

  always begin
    #0.533 enc_clk = 1'b1;
    #0.533 enc_clk = 1'b0;
  end

  // ==========================================================================
  // Unit
  // ==========================================================================
  logic                          enc_core_rst_n   = 1'b0;
  logic [1:0][15:0][7:0]         xfer_bytes       = '0;
  logic [1:0][4:0]               xfer_count       = '0;
  logic [1:0]                    xfer_mark        = '0;
  logic [1:0][3:0]               xfer_mark_pos    = '0;
  logic                          stream_idle      = 1'b1;
  logic [BYTE_POINTER-1:0]       write_pointer;
  logic [WORD_POINTER-1:0]       read_pointer_enc = '0;
  logic                          atb_rst_enc_n    = 1'b0;
  logic [5:0]                    write_end;
  logic [FIFO_BANKS-1:0]         bank_write;
  logic [FIFO_BANKS-1:0][6:0]    bank_row;
  logic [FIFO_BANKS-1:0][15:0]   bank_mask;
  logic [FIFO_BANKS-1:0][127:0]  bank_data;
  logic [BYTE_POINTER-1:0]       fifo_free_bytes;
  logic                          fifo_drop;

  te_packer dut (
    .enc_clk           (enc_clk),
    .enc_core_rst_n    (enc_core_rst_n),
    .xfer_data         (xfer_bytes),
    .xfer_count        (xfer_count),
    .xfer_mark         (xfer_mark),
    .xfer_mark_pos     (xfer_mark_pos),
    .stream_idle       (stream_idle),
    .write_pointer     (write_pointer),
    .read_pointer_enc  (read_pointer_enc),
    .atb_rst_enc_n     (atb_rst_enc_n),
    .close_request_enc (1'b0),
    .close_word_enc    ('0),
    .write_end         (write_end),
    .bank_write        (bank_write),
    .bank_row          (bank_row),
    .bank_mask         (bank_mask),
    .bank_data         (bank_data),
    .fifo_free_bytes   (fifo_free_bytes),
    .fifo_drop         (fifo_drop)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s at %0t", message, $realtime);
  endfunction

  // ==========================================================================
  // FIFO write side
  // ==========================================================================
  // Write pointer as te_fifo keeps it. The bench loads it to set up a case
  // and holds atb_rst_enc_n high after power-on.
  logic                    pointer_load = 1'b0;
  logic [BYTE_POINTER-1:0] load_value   = '0;

  always @(posedge enc_clk) begin
    if (pointer_load)
      write_pointer <= load_value;
    else if (!enc_core_rst_n && !atb_rst_enc_n)
      write_pointer <= '0;
    else
      write_pointer <= {write_pointer[BYTE_POINTER-1:4] + WORD_POINTER'(write_end[5:4]), write_end[3:0]};
  end

  // Image of the banks, word w in bank w mod 8 at row w / 8
  logic [7:0] fifo_bytes [FIFO_BYTES];
  int         enc_edge      = 0;
  int         write_edges[$];
  int         bytes_written = 0;
  bit         watch         = 1'b0;
  bit         clear_request = 1'b0;
  bit         drop_reported = 1'b0;

  always @(posedge enc_clk) begin
    enc_edge++;

    if (clear_request) begin
      for (int k = 0; k < FIFO_BYTES; k++)
        fifo_bytes[k] = UNWRITTEN;
    end

    if (watch) begin
      if ($isunknown(bank_write))
        fail($sformatf("bench: bank_write %b at enc_clk edge %0d", bank_write, enc_edge));
      if (fifo_drop !== 1'b0 && !drop_reported) begin
        fail($sformatf("overflow: fifo_drop %b at enc_clk edge %0d", fifo_drop, enc_edge));
        drop_reported = 1'b1;
      end
    end

    if (bank_write != '0)
      write_edges.push_back(enc_edge);
    for (int bank = 0; bank < FIFO_BANKS; bank++) begin
      if (bank_write[bank] === 1'b1) begin
        for (int i = 0; i < 16; i++) begin
          if (bank_mask[bank][i]) begin
            fifo_bytes[(int'(bank_row[bank]) * FIFO_BANKS + bank) * 16 + i] = bank_data[bank][8*i +: 8];
            bytes_written++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  // One half for the next E1 capture, with junk past its count. A mark
  // below 0 is no mark.
  task automatic set_half(input int half, input int count, input int mark, input logic [7:0] base);
    for (int i = 0; i < 16; i++)
      xfer_bytes[half][i] = (i < count) ? base + 8'(i) : 8'hE0 + 8'(i);
    xfer_count[half]    = 5'(count);
    xfer_mark[half]     = (mark >= 0);
    xfer_mark_pos[half] = (mark >= 0) ? 4'(mark) : 4'd0;
  endtask

  task automatic present(input int count0, input int mark0, input logic [7:0] base0,
                         input int count1, input int mark1, input logic [7:0] base1);
    set_half(0, count0, mark0, base0);
    set_half(1, count1, mark1, base1);
    stream_idle = (count0 == 0 && count1 == 0);
  endtask

  task automatic present_none();
    present(0, -1, 8'h00, 0, -1, 8'h00);
  endtask

  // Pointers of a case
  task automatic set_fifo(input int word, input int offset, input int free_words);
    clear_request = 1'b1;
    pointer_load  = 1'b1;
    load_value    = {WORD_POINTER'(word), 4'(offset)};
    read_pointer_enc = WORD_POINTER'(word + free_words - FIFO_WORDS);
    @(negedge enc_clk);
    clear_request = 1'b0;
    pointer_load  = 1'b0;
    repeat (3) @(negedge enc_clk);
    drop_reported = 1'b0;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [7:0] expected_bytes[$];

  function automatic int byte_index(input logic [BYTE_POINTER-1:0] pointer, input int step);
    return (int'(pointer[BYTE_POINTER-2:0]) + step) % FIFO_BYTES;
  endfunction

  // Expected bytes from a pointer, the word before it untouched
  function automatic int compare_bytes(input string what, input logic [BYTE_POINTER-1:0] start);
    int mismatches = 0;
    for (int k = 0; k < expected_bytes.size(); k++) begin
      logic [7:0] found;
      found = fifo_bytes[byte_index(start, k)];
      if (found !== expected_bytes[k]) begin
        if (mismatches < 4)
          fail($sformatf("%s: byte %0d from the pointer is %h, %h expected", what, k, found, expected_bytes[k]));
        mismatches++;
      end
    end
    for (int k = 0; k < int'(start[3:0]); k++) begin
      if (fifo_bytes[byte_index({start[BYTE_POINTER-1:4], 4'd0}, k)] !== UNWRITTEN)
        fail($sformatf("%s: byte %0d of the word at the pointer was written", what, k));
    end
    if (mismatches > 4)
      fail($sformatf("%s: %0d bytes differ in all", what, mismatches));
    return mismatches;
  endfunction

  function automatic void add_bytes(input logic [7:0] base, input int first, input int count);
    for (int i = first; i < count; i++)
      expected_bytes.push_back(base + 8'(i));
  endfunction

  function automatic bit listed(input int edges[$], input int edge_number);
    foreach (edges[n])
      if (edges[n] == edge_number)
        return 1'b1;
    return 1'b0;
  endfunction

  int case_reset_edge;
  int case_release_edge;

  function automatic string edge_name(input int edge_number);
    if (edge_number < case_reset_edge)
      return "before the reset";
    else if (edge_number < case_release_edge)
      return $sformatf("at enc_clk edge %0d of the reset", edge_number - case_reset_edge + 1);
    else
      return $sformatf("at enc_clk edge %0d after the release", edge_number - case_release_edge);
  endfunction

  function automatic string edge_label(input int edge_number);
    if (edge_number < case_release_edge)
      return $sformatf("reset edge %0d", edge_number - case_reset_edge + 1);
    else
      return $sformatf("release +%0d", edge_number - case_release_edge);
  endfunction

  // Write edges of a case against the expected ones, and their list
  function automatic string compare_edges(input int first_write, input int expected[$], input int drop_end);
    int    seen[$];
    string names = "";
    for (int n = first_write; n < write_edges.size(); n++)
      seen.push_back(write_edges[n]);
    foreach (seen[n]) begin
      int edge_number;
      edge_number = seen[n];
      names = {names, n == 0 ? "" : ", ", edge_label(edge_number)};
      if (!listed(expected, edge_number)) begin
        if (edge_number < case_release_edge)
          fail($sformatf("reset: bytes written %s", edge_name(edge_number)));
        else if (edge_number < drop_end)
          fail($sformatf("drop: bytes written %s, before the RESTART mark", edge_name(edge_number)));
        else
          fail($sformatf("write: bytes written %s, not expected", edge_name(edge_number)));
      end
    end
    foreach (expected[n]) begin
      if (!listed(seen, expected[n]))
        fail($sformatf("write: nothing written %s", edge_name(expected[n])));
    end
    return (names == "") ? "no write" : {"writes at ", names};
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  // Core reset with the cut bundle in E1
  task automatic core_reset(input int free_words_after, output int reset_edge, output int release_edge);
    present(6, -1, 8'hC0, 0, -1, 8'h00);
    @(negedge enc_clk);

    enc_core_rst_n = 1'b0;
    present(16, -1, 8'hC8, 16, -1, 8'hD8);
    reset_edge      = enc_edge + 1;
    case_reset_edge = reset_edge;
    @(negedge enc_clk);

    // Reads go on in reset and free the FIFO
    present_none();
    for (int k = 1; k < RESET_CYCLES; k++) begin
      if (k == 3)
        read_pointer_enc = read_pointer_enc + WORD_POINTER'(free_words_after);
      @(negedge enc_clk);
    end

    enc_core_rst_n    = 1'b1;
    release_edge      = enc_edge + 1;
    case_release_edge = release_edge;
  endtask

  function automatic void case_line(input string name, input int errors_before, input string seen);
    if (errors == errors_before)
      $display("CASE %s: PASS: %s", name, seen);
    else
      $display("CASE %s: FAIL: %0d errors: %s", name, errors - errors_before, seen);
  endfunction

  // Drop case, fewer than 13 bytes free
  task automatic drop_case(input string name, input int word, input int offset, input int free_words,
                           input int mark_half, input int mark);
    int errors_before = errors;
    int first_write;
    int first_bytes;
    int free_before;
    int reset_edge;
    int release_edge;
    int expected_edges[$];
    string writes;
    logic [BYTE_POINTER-1:0] start;

    set_fifo(word, offset, free_words);
    start       = write_pointer;
    free_before = int'(fifo_free_bytes);
    if (free_before != free_words * 16 - offset || free_before >= ALIGN_BYTES)
      fail($sformatf("bench: fifo_free_bytes %0d before the reset, %0d expected", free_before, free_words * 16 - offset));
    first_write = write_edges.size();
    first_bytes = bytes_written;

    core_reset(64, reset_edge, release_edge);

    // Halves without a mark after the release
    present(16, -1, 8'h10, 9, -1, 8'h20);
    @(negedge enc_clk);
    present(5, -1, 8'h30, 0, -1, 8'h00);
    @(negedge enc_clk);
    present(0, -1, 8'h00, 12, -1, 8'h40);
    @(negedge enc_clk);

    // RESTART mark and the transfer after it
    expected_bytes.delete();
    if (mark_half == 0) begin
      present(11, mark, 8'h50, 16, -1, 8'h60);
      add_bytes(8'h50, mark, 11);
      add_bytes(8'h60, 0, 16);
    end else begin
      present(5, -1, 8'h70, 16, mark, 8'h80);
      add_bytes(8'h80, mark, 16);
    end
    @(negedge enc_clk);
    present(8, -1, 8'h90, 0, -1, 8'h00);
    add_bytes(8'h90, 0, 8);
    @(negedge enc_clk);
    present_none();
    repeat (4) @(negedge enc_clk);

    expected_edges = '{release_edge + 4, release_edge + 5};
    writes = compare_edges(first_write, expected_edges, release_edge + 4);
    void'(compare_bytes("restart", start));
    if (bytes_written - first_bytes != expected_bytes.size())
      fail($sformatf("restart: %0d bytes written, %0d expected", bytes_written - first_bytes, expected_bytes.size()));
    if (write_pointer != start + BYTE_POINTER'(expected_bytes.size()))
      fail($sformatf("restart: write pointer %h, %h expected", write_pointer, start + BYTE_POINTER'(expected_bytes.size())));

    case_line(name, errors_before,
              $sformatf("%0d free at offset %0d, reset of %0d edges, 3 transfers without a mark, then the mark in half %0d: %s, %0d bytes written, %0d expected from the mark",
                        free_before, offset, RESET_CYCLES, mark_half, writes, bytes_written - first_bytes,
                        expected_bytes.size()));
  endtask

  // Close case, 13 bytes or more free
  task automatic close_case(input string name, input int word, input int offset, input int free_words);
    int errors_before = errors;
    int first_write;
    int first_bytes;
    int free_before;
    int reset_edge;
    int release_edge;
    int pad;
    int close_bytes;
    int expected_edges[$];
    string writes;
    string closed;
    logic [BYTE_POINTER-1:0] start;
    logic [BYTE_POINTER-1:0] boundary;

    set_fifo(word, offset, free_words);
    start       = write_pointer;
    free_before = int'(fifo_free_bytes);
    if (free_before != free_words * 16 - offset || free_before < ALIGN_BYTES)
      fail($sformatf("bench: fifo_free_bytes %0d before the reset, %0d expected", free_before, free_words * 16 - offset));
    first_write = write_edges.size();
    first_bytes = bytes_written;

    // ALIGN, then 3 - o or 19 - o PAD
    pad         = (offset <= 3) ? 3 - offset : 19 - offset;
    closed      = (offset <= 3) ? "one word" : "two words";
    close_bytes = ALIGN_BYTES + pad;
    boundary    = start + BYTE_POINTER'(close_bytes);
    if (boundary[3:0] != 4'd0)
      fail("bench: close does not end on a word boundary");

    core_reset(64, reset_edge, release_edge);
    if (write_pointer != boundary)
      fail($sformatf("close: write pointer %h in reset, %h expected", write_pointer, boundary));

    // Restart bundle with its mark at the first byte, as the block sends it
    present(16, 0, 8'h10, 16, -1, 8'h20);
    @(negedge enc_clk);
    present(7, -1, 8'h30, 0, -1, 8'h00);
    @(negedge enc_clk);
    present_none();
    repeat (4) @(negedge enc_clk);

    expected_edges = '{reset_edge, release_edge + 1, release_edge + 2};
    writes = compare_edges(first_write, expected_edges, release_edge);

    expected_bytes.delete();
    for (int k = 0; k < ALIGN_ZEROS; k++)
      expected_bytes.push_back(8'h00);
    expected_bytes.push_back(HDR_ALIGN_END);
    for (int k = 0; k < pad; k++)
      expected_bytes.push_back(HDR_PAD);
    void'(compare_bytes("close", start));
    expected_bytes.delete();
    add_bytes(8'h10, 0, 16);
    add_bytes(8'h20, 0, 16);
    add_bytes(8'h30, 0, 7);
    void'(compare_bytes("after the release", boundary));
    if (bytes_written - first_bytes != close_bytes + expected_bytes.size())
      fail($sformatf("write: %0d bytes written, %0d expected", bytes_written - first_bytes, close_bytes + expected_bytes.size()));
    if (write_pointer != boundary + BYTE_POINTER'(expected_bytes.size()))
      fail($sformatf("write: write pointer %h, %h expected", write_pointer, boundary + BYTE_POINTER'(expected_bytes.size())));

    case_line(name, errors_before,
              $sformatf("%0d free at offset %0d, ALIGN and %0d PAD expected to close %s, then %0d bytes from the word boundary: %s, %0d bytes written",
                        free_before, offset, pad, closed, expected_bytes.size(), writes,
                        bytes_written - first_bytes));
  endtask

  // Stops a run that hangs
  initial begin
    #(20us);
    fail("watchdog");
    $error("te_packer_reset_drop_tb: watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("run te_packer_reset_drop: enc_clk 1.066 ns, core reset of %0d enc_clk cycles", RESET_CYCLES);

    // Power-on, both resets together
    repeat (12) @(negedge enc_clk);
    atb_rst_enc_n = 1'b1;
    repeat (3) @(negedge enc_clk);
    enc_core_rst_n = 1'b1;
    repeat (3) @(negedge enc_clk);
    watch = 1'b1;

    drop_case("drop, 12 bytes free, mark in half 1", 100, 4, 1, 1, 3);
    drop_case("drop, no byte free, mark in half 0",  517, 0, 0, 0, 5);
    drop_case("drop, 1 byte free, mark in half 1",   1023, 15, 1, 1, 0);
    close_case("close, 13 bytes free at offset 3",   200, 3, 1);
    close_case("close at offset 0",                  333, 0, 64);
    close_case("close at offset 4",                  700, 4, 64);
    close_case("close at offset 15",                 1023, 15, 64);

    $display("enc_clk edges %0d, bytes written %0d", enc_edge, bytes_written);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("te_packer_reset_drop_tb: %0d errors", errors);
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
