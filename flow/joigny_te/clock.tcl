#==============================================================================
# clock.tcl : joigny_te clock trees and repair
#==============================================================================
source flow/common.tcl
source flow/joigny_te/setup.tcl
source flow/scan.tcl

set_thread_count $threads
read_timing_corners {slow fast}
read_db $build_dir/3_spares.odb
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
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $clock_cells \
      || [string match spare_* [$inst getName]]} {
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
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew \
  -max_slew $tree_slew
repair_clock_nets
estimate_parasitics -placement

puts "Mean latency at the slow corner"
foreach clock [concat core_clk $divided_clocks hclk] {
  puts [format "  %-10s %6.1f ps" $clock [mean_clock_latency [clock_sinks $clock] $clock slow]]
}

#==============================================================================
# hclk against core_clk
#==============================================================================

# In shift and capture the tester drives hclk and core_clk on common edges,
# and every shadow on core_clk loads from a register of u_regs on hclk. Root
# buffers start hclk's tree later until its mean arrival at those registers
# is at least hclk_lag past core_clk's at the shadows, at the slow corner, so
# the shadows meet hold without a delay cell each. In func hclk is
# asynchronous and its port budgets count from its own mean arrival, so the
# delay costs no path there.
proc sinks_of {clock pattern} {
  return [lsearch -all -inline -glob [lmap pin [clock_sinks $clock] {get_full_name $pin}] $pattern]
}

set shadow_pins  [get_pins [sinks_of core_clk $hclk_capture_sinks]]
set launch_pins  [get_pins [sinks_of hclk $hclk_launch_sinks]]
set shadow_mean  [mean_clock_latency $shadow_pins core_clk slow]
set launch_mean  [mean_clock_latency $launch_pins hclk slow]
set hclk_delays  0
while {$launch_mean - $shadow_mean < $hclk_lag} {
  if {$hclk_delays >= $hclk_delay_limit} {
    flow_fail [format "hclk at %s is %.1f ps behind core_clk at %s after %d root buffers" \
                 $hclk_launch_sinks [expr {$launch_mean - $shadow_mean}] $hclk_capture_sinks $hclk_delays]
  }
  set root [[$block findBTerm hclk] getNet]
  insert_buffer -buffer_cell $hclk_delay_buffer -net [get_nets [$root getName]] \
    -buffer_name hclk_delay -net_name hclk_delay
  estimate_parasitics -placement
  set launch_mean [mean_clock_latency $launch_pins hclk slow]
  incr hclk_delays
}
puts [format "hclk root buffers: %d, mean latency %.1f ps at %d launch registers against %.1f ps at %d shadows" \
        $hclk_delays $launch_mean [llength $launch_pins] $shadow_mean [llength $shadow_pins]]

#==============================================================================
# Scan chains by clock leaf
#==============================================================================

# The chains were stitched by place before the trees existed, so many shift
# hops join registers on different leaves or gated subtrees, with up to
# 35 ps of skew at FF, and would each need a hold delay
restitch_scan_chains_by_leaf
estimate_parasitics -placement

#==============================================================================
# Repair against the built tree
#==============================================================================

# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists. Shift adds the scan port paths, which
# the functional mode leaves untimed.
read_mode_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin

# The repair sizes every cell again and puts SLVT cells on paths with room
# too. Cells with more room than a metal-only fix needs go back to smaller
# sizes and to LVT, keeping that room. SLVT cells on paths with less room
# then go back to LVT where their paths keep a margin for the wires.
recover_cells size $size_recovery_steps $recover_keep $setup_margin
recover_cells vt $vt_recovery_steps $recover_keep $setup_margin
recover_cells vt $vt_recovery_low_steps $recover_keep_low $setup_margin

#==============================================================================
# Hold delay at the input ports
#==============================================================================

# An input with a 0 ns minimum delay, such as ahb_wdata into the register
# file words, needs the same hold delay at each of its registers. It gets
# that delay once, after its port buffer, where hold repair would pad each
# register. A port takes delay only where that spares cells, at enough
# registers, and while its setup slack at SS stays above the room kept for a
# metal-only fix.
proc port_slack {port kind} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {$kind eq "min" || [string match *slow $name]} {
      foreach path [find_timing_paths -from [get_ports $port] -path_delay $kind -scene $name \
                      -group_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
      }
    }
  }
  return $worst
}

proc hold_endpoints {port} {
  set ends [dict create]
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -scene [$scene name] \
                    -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      dict set ends [get_full_name [$path pin]] 1
    }
  }
  return [dict size $ends]
}

proc port_buffer_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return NULL
}

unset_dont_use $hold_cells
set delayed_ports 0
set delay_cells 0
foreach port [ports_matching $port_hold_ports] {
  set inserted 0
  if {[hold_endpoints $port] < $port_hold_ends} {
    continue
  }
  while {$inserted < $port_hold_limit && [port_slack $port min] < $hold_margin \
         && [port_slack $port max] > $port_setup_keep} {
    set net [port_buffer_net $port]
    if {$net eq "NULL"} {
      flow_fail "$port has no port buffer"
    }
    set name [get_full_name [insert_buffer -buffer_cell $port_hold_cell -net [get_nets [$net getName]] \
                               -buffer_name port_hold -net_name port_hold]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      flow_fail "no instance $name after inserting a hold delay on $port"
    }

    # Taken out again when it costs the fix room. remove_buffers with no
    # matching name would strip every buffer, hence the check above.
    if {[port_slack $port max] < $port_setup_keep} {
      remove_buffers $name
      break
    }
    $inst setDoNotTouch 1
    incr inserted
  }
  if {$inserted > 0} {
    incr delayed_ports
    incr delay_cells $inserted
  }
}
set_dont_use $hold_cells
puts "Port hold delays: $delay_cells cells on $delayed_ports ports"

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

write_scan_chains $build_dir/scan_chains.tsv $build_dir/scan_order.tsv
write_db $build_dir/4_cts.odb
