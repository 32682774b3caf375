# ============================================================================
# joigny_te_trace_off.toml : power with trace off
# ============================================================================

# Only the power check and this file's goal are run on this configuration, so
# it does not take the limits file, whose goals need the other checks
kind    = "block"
kit     = "asap7"
name    = "joigny_te-trace-off"
design  = "$src/design.json"

# The release 3.0 layout by default; another layout with -D layout=FOLDER
[vars]
build  = "build/joigny_te"
layout = "build/joigny_te"
src    = "."

[files]
synth = "$layout/synth/joigny_te.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# Logic power with trace off at most 40% of release 1.1's in the same window,
# scaled to the 1.875 GHz clock: release 1.1 gave 73.799 mW at 1.6 GHz,
# 41.799 mW without the 32 mW of the SRAMs, so the bound is
# 32 + 0.4 x 41.799 x 1.875 / 1.6 mW
[[goal]]
figure = "power_mw"
max    = 51.6

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# The filter run at 0.5333 ns as sign-off runs it on the final netlist. CTRL
# is written 0 at 5668.7 ns and 1 at 5844.2 ns, the core retires bundles from
# 5700.7 ns to 5806.2 ns, and the FIFO sends its last word before that at
# 5641.5 ns and writes the next at 5882.5 ns, so the window has no SRAM access
# and no ATB beat. Sign-off's own build of the bench gives these times on the
# RTL and on the netlist alike; the simulator of the project's checks reaches
# this step three hclk cycles later, so the window is read off sign-off's
# build.
[power]
macro_mw.fakeregfile_128x64 = 2.0   # the limits' 2 mW a SRAM
workload = "+test=filter"
from_ns  = 5700
to_ns    = 5807

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/joigny_te.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/joigny_te_shift.sdc"]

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
# Macros
# ----------------------------------------------------------------------------
# The layout was made with the copy of the register file LEF whose supply
# pins end 72 nm from the signal pins, and the kit's model has other pin names
[[macro]]
name  = "fakeregfile_128x64"
model = ["$src/tb/models/fakeregfile_128x64.sv"]
lef   = "$build/kit/fakeregfile_128x64.lef"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
