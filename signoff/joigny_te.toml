# ============================================================================
# joigny_te.toml : sign-off configuration of the joigny_te block
# ============================================================================

include = "signoff/joigny_te.limits.toml"
design  = "design.json"

[files]
synth = "build/joigny_te/synth/joigny_te.v"
def   = "build/joigny_te/6_final.def"
gds   = "build/joigny_te/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/joigny_te.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/joigny_te_shift.sdc"]

# Capture with the scan bypass: every register on core_clk through the
# open clock gates, timed at both corners for crossing hold.
[[mode]]
name = "capture"
sdc  = ["constraints/joigny_te_capture.sdc"]

# ----------------------------------------------------------------------------
# Clocks and ports beyond the locked limits
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "*"
modes          = ["capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name     = ["clk_align", "core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.28]

[[timing.port]]
name      = ["clk_phase"]
modes     = ["func"]
output_ns = [0.0, 0.28]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["rt_*", "clk_align", "core_rst_n", "clk_phase"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name      = ["atb_*", "ts_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["atb_bytes"]
reason = "every word is sent whole, with PAD in closed words, so ATBYTES is always 15"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's own model of this register file has other pin names.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
