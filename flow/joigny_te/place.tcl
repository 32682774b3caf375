#==============================================================================
# place.tcl : joigny_te placement, scan stitching and repair
#==============================================================================
source flow/common.tcl
source flow/joigny_te/setup.tcl
source flow/scan.tcl

set_thread_count $threads
read_db $build_dir/2_floorplan.odb
read_timing_libraries slow
read_sdc $sdc_file
read_wire_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers

#==============================================================================
# Scan chains
#==============================================================================

# Chains follow a first placement, so that each hop is short
global_placement -density $place_density
stitch_scan_chains

#==============================================================================
# Placement and repair
#==============================================================================
global_placement -timing_driven -skip_initial_place -density $place_density

# Every switching port gets a buffer of its own, which sign-off asks for.
# scan_en is held by case analysis in the SDC of the functional mode, and its
# tree comes from the port net repair.
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_port_nets

# The port net repair leaves loads of scan_en and scan_mode on their port
# nets. Capture lets both switch, so each gets a port buffer of its own,
# behind which scan_en's loads can also take hold delay.
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $port_buffer -net [get_nets $port] \
    -buffer_name ${port}_port -net_name ${port}_port
}

# The nets between the ports and their buffers are kept out of later repair,
# which would otherwise hang logic on them again, as setup repair did on
# ahb_wdata[2] in trial r5. The clock ports are left to the tree builder.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk hclk}} {
    $net setDoNotTouch 1
  }
}
detailed_placement
check_placement

#==============================================================================
# Reports
#==============================================================================
write_scan_chains $build_dir/scan_chains.tsv $build_dir/scan_order.tsv

# Static drop at the default activity, an estimate until the workload runs
estimate_parasitics -placement
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD
analyze_power_grid -net VSS

set path_report $build_dir/3_place_paths.rpt
close [open $path_report w]
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
    -fields {fanout capacitance} -digits 1 >> $path_report
}
report_placed_timing $setup_goal

lassign [cell_and_macro_area] cell_area macro_area
puts [format "Utilization over the L: %.1f %% (cells %.1f um2, macros %.1f um2, L %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / [l_core_area]}] $cell_area $macro_area [l_core_area]]

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
