# ============================================================================
# joigny_te_lite.toml : sign-off configuration of the joigny_te_lite block
# ============================================================================

include = "signoff/joigny_te_lite.limits.toml"
design  = "designs/joigny_te_lite.json"

# A layout trial in another build folder is judged with -D build=FOLDER
[vars]
build = "build/joigny_te_lite"

[files]
synth = "$build/synth/joigny_te_lite.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Goals of the derivative
# ----------------------------------------------------------------------------
# Release 2.2's 77.968 mW on the sign-off workload less the eight macros
# removed (16 mW and 1.03 mW of idle power), three quarters of the filter
# bank (5.39 mW) and three of the four address copies (4.44 mW): 51.1 mW
[[goal]]
figure = "power_mw"
max    = 52.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/joigny_te_lite.sdc"]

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
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_filter.protocol_error", "u_packetizer.overflowed", "u_regs.request_q", "u_shadow.acknowledge_q"]
reason = "status bits and the shadow copy's request and acknowledge toggles, each through te_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rstgen.ahb_reset_q"]
to     = ["u_rstgen.u_ahb_reset_sync.stage1_q"]
reason = "the AHB reset, taken on hclk at the edge where the slave takes it, reaches the core_clk shadows only through te_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["atb_rst_n"]
to     = ["u_rstgen.u_atb_reset_sync.stage1_q"]
reason = "the phase counter must see the ATB reset before atb_clk has a phase, so the port also enters core_clk through te_sync"

# Timed, not synchronized: the ATB reset of the read side
[[crossing]]
scheme = "other"
from   = ["atb_rst_n"]
to     = ["u_atb.*", "u_fifo.*"]
reason = "atb_rst_n is synchronous to atb_clk, a gated branch of core_clk, and resets the ATB master and the FIFO read side directly within the 1.0 ns ATB input budget, so the first transfer after it is not lost; only the phase counter's copy goes through te_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.registers_q"]
to     = ["u_shadow.config_q"]
reason = "the registers hold still while a copy is in flight, and the copy enable follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.overflow_clear_q"]
to     = ["u_shadow.overflow_clear_q"]
reason = "the overflow clear flag is written with its copy request and holds still until the acknowledge, and is taken only in the copy cycle"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]"]
reason = "only word accesses are accepted, and a sequential transfer is served like a non-sequential one"

[[allow]]
what   = "constant_output"
names  = ["atb_bytes"]
reason = "every word is sent whole, with PAD in closed words, so ATBYTES is always 15"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's own model of this register file has other pin names. The kit's
# LEF runs the M4 supply pins to 24 nm from the signal pins, closer than any
# wire on those pins may come, so the layout is made with a copy whose supply
# pins end 72 nm from them, as in the kit's 64x64 register file.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lef   = "$build/kit/fakeregfile_128x64.lef"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
