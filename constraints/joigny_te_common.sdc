# ============================================================================
# joigny_te_common.sdc : Joigny-TE constraints shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -setup $enc_setup_margin  [get_clocks enc_clk]
set_clock_uncertainty -setup $atb_setup_margin  [get_clocks atb_clk]
set_clock_uncertainty -setup $hclk_setup_margin [get_clocks hclk]
set_clock_uncertainty -hold  8                  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty is typical only, so its delays carry 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_budget 280
set atb_budget  1000
set ahb_budget  2500

# Retire bundle, clock control and divider phase on core_clk
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {rt_* clk_align core_rst_n}]
set_input_delay  {*}$outside -min 0            $core_inputs
set_input_delay  {*}$outside -max $core_budget $core_inputs
set_output_delay {*}$outside -min 0            [get_ports clk_phase*]
set_output_delay {*}$outside -max $core_budget [get_ports clk_phase*]

# ATB master and timestamp on atb_clk
set outside [at_mean_arrival atb_clk]
set atb_inputs  [get_ports {atb_rst_n atb_ready atb_afvalid atb_syncreq ts_value*}]
set atb_outputs [get_ports {atb_valid atb_data* atb_bytes* atb_id* atb_afready}]
set_input_delay  {*}$outside -min 0           $atb_inputs
set_input_delay  {*}$outside -max $atb_budget $atb_inputs
set_output_delay {*}$outside -min 0           $atb_outputs
set_output_delay {*}$outside -max $atb_budget $atb_outputs

# AHB-Lite slave on hclk
set outside [at_mean_arrival hclk]
set ahb_inputs  [get_ports {ahb_rst_n ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp}]
set_input_delay  {*}$outside -min 0           $ahb_inputs
set_input_delay  {*}$outside -max $ahb_budget $ahb_inputs
set_output_delay {*}$outside -min 0           $ahb_outputs
set_output_delay {*}$outside -max $ahb_budget $ahb_outputs

# ----------------------------------------------------------------------------
# hclk crossings
# ----------------------------------------------------------------------------
# hclk is asynchronous to the core_clk family. Every path between them ends on
# a te_sync first stage or on a shadow register that the synchronized copy
# request enables. Each path is bounded to one core_clk period, so a shadow
# settles a cycle before the copy and every synchronizer input stays short.
# Hold between the two is checked in the test modes, where both clocks come
# from the tester on common edges; the functional mode waives it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Reset synchronizer
# ----------------------------------------------------------------------------
# atb_rst_n is synchronized into core_clk, so that the divider alignment sees
# it before atb_clk is known. The port budget alone exceeds a core_clk period,
# so the first stage gets the bound of an asynchronous input: the port budget
# and one core_clk period from the atb_clk edge.
set_max_delay [expr {$atb_budget + $core_period}] -ignore_clock_latency \
    -from [get_ports atb_rst_n] -to [get_clocks core_clk]
