# ============================================================================
# joigny_te.sdc : Joigny-TE functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# 1/1.875 GHz rounded down; setup uncertainty is 3% of each period rounded
# up to the picosecond
set core_period 533.3
set enc_period  [expr {2 * $core_period}]
set atb_period  [expr {4 * $core_period}]
set hclk_period 5000

set core_setup_margin 16
set enc_setup_margin  32
set atb_setup_margin  64
set hclk_setup_margin 150

create_clock -name core_clk -period $core_period [get_ports core_clk]

# The divided clocks are core_clk pulses passed by the clock gates of
# u_clkgen, where their trees start. Each is high for the first half of the
# core_clk cycle after its rising edge, and atb_clk rises on the core_clk edge
# that loads phase 0, which is also an enc_clk edge.
create_generated_clock -name enc_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clkgen.u_enc_gate.u_cell/GCLK]
create_generated_clock -name atb_clk -source [get_ports core_clk] -edges {1 2 9} \
    [get_pins u_clkgen.u_atb_gate.u_cell/GCLK]

create_clock -name hclk -period $hclk_period [get_ports hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the clock gates follow their enables and every scan flop loads D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] joigny_te_common.sdc]

# ----------------------------------------------------------------------------
# hclk crossings
# ----------------------------------------------------------------------------
# hclk is asynchronous to the core_clk family in this mode, so hold is not
# checked between their unrelated edges
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
set shift_period 5000
source [file join [file dirname [info script]] joigny_te_scan.sdc]

# The tester drives scan_in and reads scan_out only in the test modes, which
# time these budgets. In this mode the chains lead to no user.
set_false_path -from [get_ports scan_in*]
set_false_path -to   [get_ports scan_out*]
