// ============================================================================
// fakeregfile_128x64.sv : Behavioural model of the 128x64 register file
// ============================================================================

// ----------------------------------------------------------------------------
// Read events for the testbench
// ----------------------------------------------------------------------------
// Every read carries the time at which each byte of the row was last written,
// so the bench can measure the write latency of every byte it receives on ATB
// without looking inside the design. Recording is off until the bench sets
// record_reads. Clock edges that arrive with the port's enable low are
// counted, because the bank clocks are gated to the accessed banks.
`ifndef SYNTHESIS
package te_sram_monitor_pkg;

  typedef struct {
    int          instance_id;
    int          row;
    logic [63:0] data;
    realtime     read_time;
    realtime     write_time [8];
  } read_event_t;

  bit          record_reads = 1'b0;
  int          instances = 0;
  longint      byte_writes = 0;
  int          same_row_collisions = 0;
  int          idle_write_edges = 0;
  int          idle_read_edges = 0;
  read_event_t read_events [$];

  function automatic int register_instance();
    instances++;
    return instances - 1;
  endfunction

  function automatic realtime now();
    return $realtime;
  endfunction
endpackage
`endif

// ----------------------------------------------------------------------------
// Macro
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

`ifndef SYNTHESIS
  // Write times
  int       instance_id;
  realtime  byte_time [128][8];
  realtime  last_write_time = -1.0;
  realtime  last_read_time  = -1.0;
  bit [6:0] last_write_row;
  bit [6:0] last_read_row;

  initial instance_id = te_sram_monitor_pkg::register_instance();

  // One edge must never write and read one row
  always @(posedge wclk) begin
    if (wen_in !== 1'b1)
      te_sram_monitor_pkg::idle_write_edges++;
    if (wen_in === 1'b1) begin
      last_write_time = te_sram_monitor_pkg::now();
      last_write_row  = waddr_in;
      if (last_read_time == last_write_time && last_read_row == waddr_in)
        te_sram_monitor_pkg::same_row_collisions++;
      for (int b = 0; b < 8; b++) begin
        if (wmask_in[8*b +: 8] != 8'h00) begin
          byte_time[waddr_in][b] = te_sram_monitor_pkg::now();
          te_sram_monitor_pkg::byte_writes++;
        end
      end
    end
  end

  // Read times
  always @(posedge rclk) begin
    te_sram_monitor_pkg::read_event_t event_record;
    if (ren_in !== 1'b1)
      te_sram_monitor_pkg::idle_read_edges++;
    if (ren_in === 1'b1) begin
      last_read_time = te_sram_monitor_pkg::now();
      last_read_row  = raddr_in;
      if (last_write_time == last_read_time && last_write_row == raddr_in)
        te_sram_monitor_pkg::same_row_collisions++;
    end
    if (ren_in === 1'b1 && te_sram_monitor_pkg::record_reads) begin
      event_record.instance_id = instance_id;
      event_record.row         = int'(raddr_in);
      event_record.data        = memory[raddr_in];
      event_record.read_time   = te_sram_monitor_pkg::now();
      for (int b = 0; b < 8; b++)
        event_record.write_time[b] = byte_time[raddr_in][b];
      te_sram_monitor_pkg::read_events.push_back(event_record);
    end
  end
`endif

endmodule
