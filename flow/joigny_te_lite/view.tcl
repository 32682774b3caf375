#==============================================================================
# view.tcl : joigny_te_lite Liberty timing view of one corner
#==============================================================================
source flow/common.tcl
source flow/joigny_te_lite/setup.tcl

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output delays
set corner   [flow_env FLOW_CORNER slow]
set view_sdc [flow_env FLOW_VIEW_SDC $sdc_file]

set_thread_count $threads
read_timing_libraries $corner
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final_$corner.spef

# The model is written with the test ports free. With them held at 0 on the
# ports, the writer gave ahb_rdata arcs up to 40 ps beyond every path that
# the same session times; the top holds them at 0 on the view's own pins.
unset_case_analysis [get_ports {scan_en scan_mode}]

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/6_final_$corner.lib
