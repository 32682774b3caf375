#==============================================================================
# final.tcl : joigny_te_lite fill, final database and hand-off views
#==============================================================================
source flow/common.tcl
source flow/joigny_te_lite/setup.tcl

set_thread_count $threads
read_timing_corners {slow fast}
read_db $build_dir/5_eco.odb
read_mode_constraints

lassign [cell_and_macro_area] cell_area macro_area
set utilization [expr {100.0 * ($cell_area + $macro_area) / [core_area]}]

#==============================================================================
# Fill
#==============================================================================

# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires over them.
filler_placement $fill_cells
global_connect
check_placement

#==============================================================================
# Database and views
#==============================================================================
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef
write_sdc -mode func  $build_dir/6_final.sdc
write_sdc -mode shift $build_dir/6_final_shift.sdc

#==============================================================================
# GDS
#==============================================================================

# The register file macros have no layout in the kit and stay empty cells
exec $python flow/merge_gds.py --def $build_dir/6_final.def --tech $layout_tech \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$cell_gds \
  --allow-empty $empty_cells --output $build_dir/6_final.gds >@ stdout 2>@ stderr

#==============================================================================
# Parasitics
#==============================================================================

# The kit has one set of extraction rules, so both corners' files hold the
# same parasitics
extract_parasitics -ext_model_file $rc_rules
foreach corner {slow fast} {
  write_spef $build_dir/6_final_$corner.spef
}
read_spef $build_dir/6_final_slow.spef

#==============================================================================
# Reports
#==============================================================================
report_scene_slack "Final"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_placed_timing $setup_goal
puts [format "Utilization over the core before fill: %.1f %% (cells %.1f um2, macros %.1f um2)" \
  $utilization $cell_area $macro_area]
