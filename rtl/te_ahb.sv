// ============================================================================
// te_ahb.sv : AHB-Lite slave for the register file
// ============================================================================

module te_ahb (
  input  logic        hclk,
  input  logic        ahb_rst_n,

  // AHB-Lite slave
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  // Register access
  output logic        write_enable,
  output logic [9:0]  access_addr,
  output logic [31:0] write_data,
  input  logic [31:0] read_data,
  input  logic        copy_busy,
  output logic        error_first
);

  // ==========================================================================
  // Address phase
  // ==========================================================================
  logic accept;
  logic word_size;

  assign accept    = ahb_sel & ahb_trans[1] & ahb_ready;
  assign word_size = (ahb_size == 3'b010);

  // ==========================================================================
  // Data phase
  // ==========================================================================
  logic       data_valid_q;
  logic       error_first_q;
  logic       error_second_q;
  logic       write_q;
  logic [9:0] addr_q;
  logic       write_phase;
  logic       read_phase;

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      data_valid_q   <= 1'b0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else if (ahb_readyout) begin
      data_valid_q   <= accept & word_size;
      error_first_q  <= accept & ~word_size;
      error_second_q <= 1'b0;
    end else if (error_first_q) begin
      error_first_q  <= 1'b0;
      error_second_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_readyout && accept) begin
      write_q <= ahb_write;
      addr_q  <= ahb_addr[11:2];
    end
  end

  assign write_phase = data_valid_q & write_q;
  assign read_phase  = data_valid_q & ~write_q;

  // A write waits while the previous copy to the shadows is in flight
  assign ahb_readyout = ~error_first_q & ~(write_phase & copy_busy);
  assign ahb_resp     = error_first_q | error_second_q;
  assign ahb_rdata    = {32{read_phase}} & read_data;

  // ==========================================================================
  // Register access
  // ==========================================================================
  assign write_enable = write_phase & ~copy_busy;
  assign access_addr  = addr_q;
  assign write_data   = ahb_wdata;

  // First cycle of an ERROR response
  assign error_first  = error_first_q;

endmodule
