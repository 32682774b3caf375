#==============================================================================
# gate_slack.tcl : routed enable slack of every register clock gate
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]

set corner     [flow_env FLOW_CORNER     slow]
set gate_count [flow_env FLOW_GATE_COUNT 93]
set db_file    [flow_env FLOW_DB         $build_dir/6_final.odb]
set spef_file  [flow_env FLOW_SPEF       $build_dir/6_final_$corner.spef]

foreach file [list $db_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    flow_fail "cannot read $file"
  }
}
read_timing_libraries $corner
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

#------------------------------------------------------------------------------
# Gates of the block specification, section 16.1
#------------------------------------------------------------------------------
# joigny_te has 93 and joigny_te_lite, with four comparators, 36. The divider
# gates of u_clkgen, the bank gates of u_fifo and the spare gates, whose
# inputs are tied, are left out
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* $name]
      && ![string match u_clkgen.* $name] && ![string match u_fifo.* $name]} {
    lappend gates $name
  }
}
if {[llength $gates] != $gate_count} {
  flow_fail "[llength $gates] register clock gates, the level has $gate_count"
}

# Worst setup and hold slack at the enable pin, in the SDC's ps
puts "Enable slack of the register clock gates at the $corner corner, func mode (ps)"
puts [format "  %-48s %9s %9s" gate setup hold]
set worst_setup 1e9
set worst_hold  1e9
foreach name [natural_sort $gates] {
  set pin [get_pins $name/ENA]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    flow_fail "no slack at $name/ENA (setup '$setup', hold '$hold')"
  }
  puts [format "  %-48s %9.1f %9.1f" $name $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold  [expr {min($worst_hold, $hold)}]
}
puts [format "Worst of %d gates: setup %.1f ps, hold %.1f ps" [llength $gates] $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  flow_fail "a gate enable misses its check"
}
