# ============================================================================
# joigny_te_lite_trace_off.toml : joigny_te_lite power with trace off
# ============================================================================

# Only the power check and this file's goal are run on this configuration, so
# it does not take the limits file, whose goals need the other checks
kind    = "block"
kit     = "asap7"
name    = "joigny_te_lite-trace-off"
design  = "$src/designs/joigny_te_lite.json"

# The derivative's layout by default; another layout with -D layout=FOLDER
[vars]
build  = "build/joigny_te_lite"
layout = "build/joigny_te_lite"
src    = "."

[files]
synth = "$layout/synth/joigny_te.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# Release 2.2's 46.483 mW with trace off less what the derivative removes
# there: the eight macros (16 mW and 1.03 mW of idle power) and three
# quarters of the gated comparators (0.08 mW), 29.4 mW
[[goal]]
figure = "power_mw"
max    = 30.0

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# The filter run at 0.625 ns as sign-off runs it on the final netlist. In
# sign-off's own build the last traced bundle before the trace-off step
# retires at 5032.8 ns and the first after it at 5335.9 ns, and the ATB
# beats at 5050.6, 5220.6 and 5353.1 ns; the middle one is the idle flush of
# the partial word. The simulator of the project's checks, with a probe on
# the CTRL writes, the retire bundle and the SRAM pins, reaches the first
# traced bundle after the step 15 ns later and gives the rest of the step:
# CTRL written 0 at 5122.0 ns, bundles retired untraced from 5155.3 ns to
# 5280.3 ns, the flush written at 5207.8 ns and read at 5212.8 ns, 2.5 ns
# before its beat. Wherever the 15 ns fall, before or after the untraced
# bundles, the core retires from 5155.3 ns on in sign-off's build, and the
# flush writes the SRAM at about 5210 ns, so the window ends 5 ns ahead of
# that and holds no SRAM access and no ATB beat.
[power]
macro_mw.fakeregfile_128x64 = 2.0   # the limits' 2 mW a SRAM
workload = "+test=filter"
from_ns  = 5157
to_ns    = 5205

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/joigny_te_lite.sdc"]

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
