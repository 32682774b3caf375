# ============================================================================
# joigny_te_capture.sdc : Joigny-TE scan capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set shift_period 5000

set core_period  $shift_period
set enc_period   $shift_period
set atb_period   $shift_period
set hclk_period  $shift_period

set core_setup_margin 150
set enc_setup_margin  150
set atb_setup_margin  150
set hclk_setup_margin 150

create_clock -name core_clk -period $core_period [get_ports core_clk]

# The tester holds scan_mode at 1 in test, which opens both clock gates, so
# the divided trees carry core_clk through the same cells as in func. The
# clocks stand at the gates' outputs, so they hold while scan_mode itself is
# left free below. Capture is the test mode in which the registers load D, so
# the crossings among the three trees are timed here on a common edge.
create_generated_clock -name enc_clk -source [get_ports core_clk] -divide_by 1 \
    [get_pins u_clkgen.u_enc_gate.u_cell/GCLK]
create_generated_clock -name atb_clk -source [get_ports core_clk] -divide_by 1 \
    [get_pins u_clkgen.u_atb_gate.u_cell/GCLK]

create_clock -name hclk -period $hclk_period [get_ports hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Capture: every scan flop loads D. scan_en and scan_mode are left free and
# timed as test inputs with their budget, so this mode also covers their
# paths to the scan flops and the test enables of the clock gates.

source [file join [file dirname [info script]] joigny_te_common.sdc]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] joigny_te_scan.sdc]
