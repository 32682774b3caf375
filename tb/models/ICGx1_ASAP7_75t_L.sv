// ============================================================================
// ICGx1_ASAP7_75t_L.sv : Behavioural model of the kit clock gate
// ============================================================================

// For the project's own RTL runs only. The latch is open while CLK is low,
// so the gated clock is a combinational function of CLK and never glitches
// when ENA or SE change in the high phase.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Enable latch
  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  // Gated clock
  assign GCLK = CLK & enable_latch;

endmodule
