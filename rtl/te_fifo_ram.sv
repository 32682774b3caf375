// ============================================================================
// te_fifo_ram.sv : One 128x64 trace FIFO register file
// ============================================================================

module te_fifo_ram (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [6:0]   write_row,
  input  logic [7:0]   write_mask,
  input  logic [63:0]  write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [63:0]  read_data
);

  logic [63:0]  bit_mask;

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign bit_mask[8*i +: 8] = {8{write_mask[i]}};
  end

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .waddr_in  (write_row),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (bit_mask),
    .rclk      (read_clk),
    .raddr_in  (read_row),
    .ren_in    (read_enable),
    .rdata_out (read_data)
  );

endmodule
