#==============================================================================
# eco.tcl : joigny_te repair of the last routed violations
#==============================================================================
source flow/common.tcl
source flow/joigny_te/setup.tcl

set_thread_count $threads
read_timing_corners {slow fast}
read_db $build_dir/5_route.odb
read_mode_constraints
read_wire_parasitics
apply_dont_use
read_spef $build_dir/5_route.spef
report_scene_slack "Routed"

#==============================================================================
# Edits
#==============================================================================

# Cells that the repair adds or resizes lose their wires. The global routes
# are brought up to date around them, and the router then connects them.
global_route -start_incremental
repair_setup_paths $eco_setup_margin
repair_hold_missed $eco_hold_margin

# Slew and load once more, on the nets that the hold cells lengthened
repair_port_nets
detailed_placement
global_route -end_incremental

detailed_route -output_drc $build_dir/5_eco_drc.rpt -top_routing_layer $top_signal_layer -verbose 1
set violations [router_violations $build_dir/5_eco_drc.rpt]
set routed [design_is_routed -verbose]
puts "Router violations: $violations"
puts "Every net routed: [expr {$routed ? "yes" : "no"}]"

write_db $build_dir/5_eco.odb

#==============================================================================
# Reports
#==============================================================================
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef
report_scene_slack "After the ECO"
report_placed_timing $setup_goal

# A stage with router violations or open nets is not handed on
if {$violations > 0 || !$routed} {
  flow_fail "the ECO left $violations router violations, routed $routed"
}
