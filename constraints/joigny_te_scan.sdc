# ============================================================================
# joigny_te_scan.sdc : Joigny-TE scan port budgets
# ============================================================================

set scan_budget [expr {0.4 * $shift_period}]

# Each chain is timed on its own tree
set chain_clocks {core_clk core_clk core_clk core_clk core_clk enc_clk atb_clk hclk}
for {set chain 0} {$chain < 8} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay  {*}$outside -min 0            [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -min 0            [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
}

# Test controls, which reach every family and hclk
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -min 0            [get_ports {scan_en scan_mode}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_mode}]
