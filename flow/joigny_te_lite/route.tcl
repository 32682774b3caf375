#==============================================================================
# route.tcl : joigny_te_lite global route, repair and detailed route
#==============================================================================
source flow/common.tcl
source flow/joigny_te_lite/setup.tcl

set_thread_count $threads
read_timing_corners {slow fast}
read_db $build_dir/4_cts.odb
read_mode_constraints
read_wire_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers

#==============================================================================
# Global route
#==============================================================================
global_route -congestion_report_file $build_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on the global routes, then route again what the repair changed
global_route -start_incremental
repair_setup_paths $route_setup_margin
repair_hold_missed $route_hold_margin

# Slew and load once more, on the nets that the hold cells lengthened
repair_port_nets
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_scene_slack "Global route"

#==============================================================================
# Antennas
#==============================================================================

# The kit's technology LEF states no antenna rules and the kit has no diode,
# so the check guards against a changed LEF. The detailed router cures what
# a rule would flag with metal bridges.
set antenna_nets [check_antennas -report_file $build_dir/5_route_antenna_global.rpt]
puts "Antenna violations after global route: $antenna_nets"

#==============================================================================
# Detailed route
#==============================================================================
detailed_route -output_drc $build_dir/5_route_drc.rpt -top_routing_layer $top_signal_layer \
  -verbose 1

set antenna_nets [check_antennas -report_file $build_dir/5_route_antenna.rpt]
set violations [router_violations $build_dir/5_route_drc.rpt]
set routed [design_is_routed -verbose]
puts "Router violations: $violations"
puts "Antenna violations: $antenna_nets"
puts "Every net routed: [expr {$routed ? "yes" : "no"}]"

# Extraction drops the router's patches from the database, so save first
write_db $build_dir/5_route.odb

#==============================================================================
# Routed timing
#==============================================================================
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_scene_slack "Routed"
report_placed_timing $setup_goal

# A stage with router violations, antennas or open nets is not handed on
if {$violations > 0 || $antenna_nets > 0 || !$routed} {
  flow_fail "routing left $violations violations, $antenna_nets antenna nets, routed $routed"
}
