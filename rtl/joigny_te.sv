// ============================================================================
// joigny_te.sv : Joigny-TE trace encoder top level
// ============================================================================

module joigny_te
  import te_pkg::*;
(
  // Clock control
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          clk_align,
  output logic [1:0]    clk_phase,

  // Retire bundle
  input  logic [7:0]    rt_valid,
  input  logic [7:0]    rt_size,
  input  logic [15:0]   rt_class,
  input  logic [7:0]    rt_taken,
  input  logic [47:0]   rt_excode,
  input  logic          rt_restart,
  input  logic [63:0]   rt_target0,
  input  logic [63:0]   rt_target1,
  input  logic [15:0]   rt_vmid,
  input  logic [15:0]   rt_asid,
  input  logic [1:0]    rt_el,
  input  logic [1:0]    rt_ss,
  input  logic          rt_isa,

  // Timestamp
  input  logic [63:0]   ts_value,

  // ATB master
  input  logic          atb_rst_n,
  output logic          atb_valid,
  input  logic          atb_ready,
  output logic [127:0]  atb_data,
  output logic [3:0]    atb_bytes,
  output logic [6:0]    atb_id,
  input  logic          atb_afvalid,
  output logic          atb_afready,
  input  logic          atb_syncreq,

  // AHB-Lite slave
  input  logic          hclk,
  input  logic          ahb_rst_n,
  input  logic          ahb_sel,
  input  logic [11:0]   ahb_addr,
  input  logic [1:0]    ahb_trans,
  input  logic          ahb_write,
  input  logic [2:0]    ahb_size,
  input  logic [31:0]   ahb_wdata,
  input  logic          ahb_ready,
  output logic [31:0]   ahb_rdata,
  output logic          ahb_readyout,
  output logic          ahb_resp,

  // Test
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
