#==============================================================================
# clock.tcl : joigny_te clock trees and repair
#==============================================================================
source flow/common.tcl
source flow/joigny_te/setup.tcl

set_thread_count $threads
read_timing_corners {slow fast}
read_db $build_dir/3_place.odb
read_sdc $sdc_file
read_wire_parasitics
set_wire_rc -clock -layer $clock_layer
apply_dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

#==============================================================================
# Clock cells by the data flow
#==============================================================================

# The gates of u_clkgen that make the divided clocks stand at the inner
# corner of the notch, where their trees start close to the packer, the FIFO
# and the ATB master
set notch    [notch_blockage]
set corner_x [expr {[microns [$notch xMin]] - $gate_inset}]
set corner_y [expr {[microns [$notch yMin]] - $gate_inset}]
set clock_cells {}
foreach clock $divided_clocks {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set gate [$block findInst [get_full_name [$source instance]]]
  $gate setLocation [dbu $corner_x] [dbu $corner_y]
  lappend clock_cells $gate
}

# Each bank clock gate stands in its pin channel, level with the clock pins
# of its two macros, so that both wires are equally short. A register clock
# gate stands at the centre of its registers, the root of their subtree.
set register_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $clock_cells} {
    continue
  }
  set macro_pins {}
  set register_pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[[$iterm getInst] isBlock]} {
        lappend macro_pins $iterm
      } elseif {[$iterm getInst] ne $inst} {
        lappend register_pins $iterm
      }
    }
  }
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[llength $macro_pins] == 2 && [llength $register_pins] == 0} {
    lassign [lmap iterm $macro_pins {$iterm getBBox}] west east
    set x [expr {([$west xMin] + [$east xMax] - $width) / 2}]
    set y [expr {([$west yMin] + [$east yMax] - $height) / 2}]
  } elseif {[llength $macro_pins] == 0 && [llength $register_pins] > 0} {
    set x 0
    set y 0
    foreach iterm $register_pins {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set x [expr {$x / [llength $register_pins] - $width / 2}]
    set y [expr {$y / [llength $register_pins] - $height / 2}]
    incr register_gates
  } else {
    flow_fail "[$inst getName] drives [llength $macro_pins] macro clock pins and [llength $register_pins] registers"
  }
  $inst setLocation $x $y
  lappend clock_cells $inst
}
puts "Register clock gates placed at their registers: $register_gates"

# The tree builder moves a tree's source cell towards its sinks. These cells
# are firm instead, after legalizing, so that they stay where the plan puts
# them.
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
puts "Clock cells placed by the plan: [llength $clock_cells]"

# The moved gates left their scan_mode and enable buffers behind, so those
# nets are repaired again, scan_mode with the port nets.
estimate_parasitics -placement
repair_port_nets
detailed_placement
estimate_parasitics -placement

#==============================================================================
# Trees
#==============================================================================
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew
repair_clock_nets
estimate_parasitics -placement

puts "Mean latency at the slow corner"
foreach clock [concat core_clk $divided_clocks hclk] {
  puts [format "  %-10s %6.1f ps" $clock [mean_clock_latency [clock_sinks $clock] $clock slow]]
}

#==============================================================================
# Repair against the built tree
#==============================================================================

# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists. Shift adds the scan port paths, which
# the functional mode leaves untimed.
read_mode_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

# Slew and load once more, on the nets that the hold cells lengthened
repair_port_nets
detailed_placement
check_placement

#==============================================================================
# Reports
#==============================================================================
estimate_parasitics -placement
report_clock_skew -scenes slow
report_scene_slack "Clock tree"
report_placed_timing $setup_goal

lassign [cell_and_macro_area] cell_area macro_area
puts [format "Utilization over the L: %.1f %% (cells %.1f um2, macros %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / [l_core_area]}] $cell_area $macro_area]

write_db $build_dir/4_cts.odb
