#==============================================================================
# functional_eco.tcl : release 1.1 patch on the routed release 1.0 block
#==============================================================================
source flow/common.tcl
source flow/joigny_te/setup.tcl
source flow/scan.tcl

set eco_dir    [flow_env FLOW_ECO_BUILD build/joigny_te_eco]
set edit_file  [flow_env FLOW_ECO_EDITS $eco_dir/eco_edits.tcl]

set_thread_count $threads
read_timing_corners {slow fast}
read_db $build_dir/6_final.odb
read_mode_constraints
read_wire_parasitics
apply_dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db    [ord::get_db]

#==============================================================================
# Netlist edits
#==============================================================================
set new_insts     {}
set repair_insts  {}
set new_flops     {}
set touched_nets  {}
set endpoints     {}
set released_nets {}

# Nets go by name, since the sweep below destroys some of them
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets [$net getName]] < 0} {
    lappend ::touched_nets [$net getName]
  }
}

# Bus indices in register names are escaped in the database, as the
# released flip-flops have them
proc db_name {name} {
  if {[string first "\\" $name] < 0} {
    return [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  return $inst
}

# New cells keep the patched netlist's names. Flip-flops become their scan
# twins at once, as the flow's swap does after the floorplan.
proc eco_cell {name master_name} {
  if {[regexp {^(DFFHQNx\d+)_(ASAP7_75t_\w+)$} $master_name -> base flavor]} {
    set master_name "[dict get $::scan_flop_map $base]_$flavor"
  }
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no master $master_name for $name"
  }
  if {[find_inst $name] ne "NULL"} {
    flow_fail "$name is already in the released block"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  lappend ::new_insts $inst
  if {[string match SDFH* $master_name]} {
    lappend ::new_flops $inst
  }
}

# Input ports reach their loads through the port buffer, so a new load joins
# the buffer's output net
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [output_net $inst Y]
    }
  }
  return $net
}

proc reference_net {kind args} {
  switch $kind {
    pin {
      lassign $args name pin
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        flow_fail "released cell $name is not in the block"
      }
      return [output_net $inst $pin]
    }
    new {
      lassign $args name pin
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_[string map {. _ $ _ [ _ ] _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [port_net [lindex $args 0]]
    }
    default {
      flow_fail "unknown reference $kind $args"
    }
  }
}

# Port nets are held dont_touch, which the patch lifts for its own
# connection alone
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc eco_input {name pin args} {
  set inst [find_inst $name]
  set net [reference_net {*}$args]
  connect_pin [$inst findITerm $pin] $net
  touch $net
}

# An endpoint is a released cell's input pin or an output port. A port is
# driven through its port buffer, whose input is the endpoint.
proc endpoint_iterm {target} {
  lassign $target kind name pin
  if {$kind eq "cell"} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      flow_fail "endpoint $name is not in the block"
    }
    return [$inst findITerm $pin]
  }
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  flow_fail "port $name has no port buffer"
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    disconnect_pin $iterm
    lappend ::released_nets [$old getName]
    touch $old
  }
  connect_pin $iterm $net
  touch $net
  lappend ::endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco_endpoint {target args} {
  reconnect [endpoint_iterm $target] [reference_net {*}$args]
}

proc eco_patch {name target args} {
  set iterm [endpoint_iterm $target]
  set inst [find_inst $name]
  connect_pin [$inst findITerm A] [$iterm getNet]
  connect_pin [$inst findITerm B] [reference_net {*}$args]
  touch [$iterm getNet]
  touch [reference_net {*}$args]
  reconnect $iterm [reference_net new $name Y]
}

#------------------------------------------------------------------------------
# Released timing at the changed endpoints
#------------------------------------------------------------------------------
proc report_endpoints {stage pins} {
  foreach pin $pins {
    set setup [get_property [get_pins $pin] slack_max]
    set hold  [get_property [get_pins $pin] slack_min]
    puts [format "%s, %-48s setup %8.1f ps, hold %8.1f ps" $stage $pin $setup $hold]
  }
}

read_spef $build_dir/6_final_slow.spef
report_scene_slack "Released"
set released_endpoints {}
foreach line [split [exec grep -h "^eco_endpoint\\|^eco_patch" $edit_file] \n] {
  set target [lindex $line [expr {[lindex $line 0] eq "eco_patch" ? 2 : 1}]]
  set iterm [endpoint_iterm $target]
  lappend released_endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
report_endpoints "Released" $released_endpoints

global_route -start_incremental
source $edit_file


# Logic that only the replaced cones used
set removed_cells {}
while {[llength $released_nets]} {
  set released_nets [lassign $released_nets net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^(SDF|DFF|ICG|fakeregfile|TAP)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend released_nets [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  lappend removed_cells [$inst getName]
  set touched_nets [lsearch -all -inline -not -exact $touched_nets $net_name]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "ECO netlist: [llength $new_insts] cells added, [llength $removed_cells] cells removed"
foreach name [natural_sort $removed_cells] {
  puts "  removed $name"
}

#==============================================================================
# Placement
#==============================================================================

# Each new cell goes to the mean of the pins that it connects to, clock,
# scan and reset nets of many loads aside. New cells count once they have a
# place, so chains of new cells settle over a few rounds.
set wide_net 24
set targets [dict create]

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $wide_net
          || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $other_inst] >= 0} {
          if {![dict exists $targets [$other_inst getName]]} {
            continue
          }
          lassign [dict get $targets [$other_inst getName]] x y
        } else {
          lassign [pin_center $other] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set targets [$inst getName] [list \
        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# Each cell stands at its target first, so that the clock and scan hookup
# and the repair see its wires
foreach inst $new_insts {
  set name [$inst getName]
  if {![dict exists $targets $name]} {
    flow_fail "no place found for $name"
  }
  lassign [dict get $targets $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

#==============================================================================
# Clock and scan of the new flip-flops
#==============================================================================

# A new flip-flop takes the clock leaf of the nearest flip-flop on its tree
# and is stitched into that flip-flop's chain right after it. Only the
# shortest chains of the tree are taken, so the chains of one tree stay
# within one flip-flop of each other.
set chain_of [dict create]
set chain_length [dict create]
set chain_root [dict create]
for {set chain 0} {$chain <= $hclk_chain} {incr chain} {
  lassign [trace_chain $chain] kind flops
  if {$kind eq "error"} {
    flow_fail "released chain $chain: $flops"
  }
  dict set chain_length $chain [llength $flops]
  dict set chain_root $chain [clock_root [[lindex $flops 0] findITerm CLK]]
  foreach flop $flops {
    dict set chain_of [$flop getName] $chain
  }
}

proc shortest_chains {root} {
  set shortest ""
  set chains {}
  dict for {chain length} $::chain_length {
    if {[dict get $::chain_root $chain] ne $root} {
      continue
    }
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
      set chains [list $chain]
    } elseif {$length == $shortest} {
      lappend chains $chain
    }
  }
  return $chains
}

proc nearest_chain_flop {inst} {
  set root [clock_root [$inst findITerm CLK]]
  lassign [instance_center $inst] x0 y0
  set candidates {}
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $::new_flops $other] >= 0} {
      continue
    }
    lassign [instance_center $other] x y
    lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $other]
  }
  set chains [shortest_chains $root]
  foreach candidate [lsort -integer -index 0 $candidates] {
    set other [lindex $candidate 1]
    set name [$other getName]
    if {![dict exists $::chain_of $name] || [dict get $::chain_of $name] ni $chains} {
      continue
    }
    set next ""
    foreach iterm [[output_net $other QN] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next $iterm
      }
    }
    if {$next ne ""} {
      return [list $other $next]
    }
  }
  flow_fail "no flip-flop on the tree of $root near [$inst getName]"
}

foreach inst $new_flops {
  lassign [nearest_chain_flop $inst] previous next_si
  set chain [dict get $chain_of [$previous getName]]
  dict incr chain_length $chain
  dict set chain_of [$inst getName] $chain
  set clock_net [[$previous findITerm CLK] getNet]
  disconnect_pin [$inst findITerm CLK]
  connect_pin [$inst findITerm CLK] $clock_net
  connect_pin [$inst findITerm SE] [[$previous findITerm SE] getNet]
  connect_pin [$inst findITerm SI] [output_net $previous QN]
  disconnect_pin $next_si
  connect_pin $next_si [reference_net new [$inst getName] QN]
  touch $clock_net
  touch [[$previous findITerm SE] getNet]
  touch [output_net $previous QN]
  touch [reference_net new [$inst getName] QN]
  puts [format "  %s: clock %s, chain %d after %s" [$inst getName] [$clock_net getName] $chain [$previous getName]]
}

#==============================================================================
# Repair of the new nets
#==============================================================================

# Released cells are held and locked in place, so that the repair sizes only
# new cells, buffers only the nets that the change touched and moves nothing
# of the released block. Its buffers get legal places below.
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst isDoNotTouch] [$inst getPlacementStatus]]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
foreach inst $new_insts {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    lassign [dict get $released $name] held status
    $inst setDoNotTouch $held
    $inst setPlacementStatus $status
  } elseif {[lsearch -exact $new_insts $inst] < 0} {
    lappend new_insts $inst
    lappend repair_insts $name
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
puts "ECO repair: [llength $repair_insts] buffers added"

#==============================================================================
# Legal places
#==============================================================================

# Fillers by row, in order along it
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [list $row {}]
}
set filler_masters [dict create]
foreach name $fill_cells {
  dict set filler_masters $name [[$db findMaster $name] getWidth]
}
set row_fillers [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $filler_masters $master_name]} {
    lassign [$inst getLocation] x y
    dict lappend row_fillers $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
  }
}
foreach y [dict keys $row_fillers] {
  dict set row_fillers $y [lsort -integer -index 0 [dict get $row_fillers $y]]
}

# Nearest run of fillers wide enough for a cell, within a few rows
proc filler_slot {width x_target y_target} {
  set best ""
  set best_cost ""
  foreach y [dict keys $::row_fillers] {
    set row_cost [expr {abs($y - $y_target)}]
    if {$row_cost > [dbu 5.0]} {
      continue
    }
    set run_start ""
    set run_end ""
    foreach item [concat [dict get $::row_fillers $y] {{-1 0 {}}}] {
      lassign $item x w name
      if {$run_start ne "" && $x == $run_end} {
        set run_end [expr {$x + $w}]
        continue
      }
      if {$run_start ne "" && $run_end - $run_start >= $width} {
        set site [dbu 0.054]
        set place [expr {$x_target - $width / 2}]
        set place [expr {max($run_start, min($place, $run_end - $width))}]
        set place [expr {$run_start + (($place - $run_start) / $site) * $site}]
        set cost [expr {abs($place + $width / 2 - $x_target) + $row_cost}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $place $y]
          set best_cost $cost
        }
      }
      if {$x < 0} {
        break
      }
      set run_start $x
      set run_end [expr {$x + $w}]
    }
  }
  return $best
}

# Fillers under the cell come out; the parts of them that the cell leaves
# free are filled again with fillers of the same flavour
set removed_fillers {}
set added_fillers {}
set filler_index 0

proc take_fillers {left right y} {
  set kept {}
  set gaps {}
  foreach item [dict get $::row_fillers $y] {
    lassign $item x w name
    if {$x + $w <= $left || $x >= $right} {
      lappend kept $item
      continue
    }
    set inst [$::block findInst $name]
    set flavor [expr {[string match *_SL [[$inst getMaster] getName]] ? "SL" : "L"}]
    if {$x < $left} {
      lappend gaps [list $x [expr {$left - $x}] $flavor]
    }
    if {$x + $w > $right} {
      lappend gaps [list $right [expr {$x + $w - $right}] $flavor]
    }
    lappend ::removed_fillers $name
    odb::dbInst_destroy $inst
  }
  foreach gap $gaps {
    lassign $gap x w flavor
    set wide [$::db findMaster FILLER_ASAP7_75t_$flavor]
    set narrow [$::db findMaster FILLERxp5_ASAP7_75t_$flavor]
    while {$w > 0} {
      set master [expr {$w >= [$wide getWidth] ? $wide : $narrow}]
      set name "eco_filler_[incr ::filler_index]"
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend kept [list $x [$master getWidth] $name]
      lappend ::added_fillers $name
      incr x [$master getWidth]
      incr w -[$master getWidth]
    }
  }
  dict set ::row_fillers $y [lsort -integer -index 0 $kept]
}

proc row_orient {y} {
  return [[lindex [dict get $::rows $y] 0] getOrient]
}

foreach inst $new_insts {
  set name [$inst getName]
  lassign [instance_center $inst] x_target y_target
  set y_target [expr {$y_target - [[$inst getMaster] getHeight] / 2}]
  set width [[$inst getMaster] getWidth]
  set slot [filler_slot $width $x_target $y_target]
  if {$slot eq ""} {
    flow_fail "no room among the fillers near $name"
  }
  lassign $slot x y
  take_fillers $x [expr {$x + $width}] $y
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "  placed %-44s %-26s at %8.3f %8.3f, %5.2f um from its target" $name \
          [[$inst getMaster] getName] [microns $x] [microns $y] \
          [microns [expr {abs($x + $width / 2 - $x_target) + abs($y - $y_target)}]]]
}
puts "ECO fill: [llength $removed_fillers] fillers taken out, [llength $added_fillers] added in the gaps"

global_connect
check_placement

# Cells that the change adds and removes, for the sign-off's frozen table
set changes [open $eco_dir/eco_changes.txt w]
foreach inst $new_insts {
  puts $changes "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach name $removed_cells {
  puts $changes "removed\t$name"
}
foreach name $added_fillers {
  puts $changes "filler_added\t$name"
}
foreach name $removed_fillers {
  puts $changes "filler_removed\t$name"
}
close $changes

#==============================================================================
# Routing
#==============================================================================

# Touched nets lose their wires and are routed again, the clock leaves of the
# new flip-flops included
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO routing: [llength $touched_nets] nets to route again"
set touched_file [open $eco_dir/eco_nets.txt w]
puts $touched_file [join [natural_sort $touched_nets] \n]
close $touched_file

global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slack "ECO at global route"

detailed_route -output_drc $eco_dir/eco_drc.rpt -top_routing_layer $top_signal_layer -verbose 1
set violations [router_violations $eco_dir/eco_drc.rpt]
set routed [design_is_routed -verbose]
puts "Router violations: $violations"
puts "Every net routed: [expr {$routed ? "yes" : "no"}]"
write_db $eco_dir/6_final.odb

#==============================================================================
# Timing of the patched block
#==============================================================================
extract_parasitics -ext_model_file $rc_rules
foreach corner {slow fast} {
  write_spef $eco_dir/6_final_$corner.spef
}
read_spef $eco_dir/6_final_slow.spef
report_scene_slack "ECO final"
set new_endpoints $endpoints
foreach inst $new_flops {
  lappend new_endpoints "[$inst getName]/D"
}
report_endpoints "ECO final" $new_endpoints
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_placed_timing $setup_goal

#==============================================================================
# Database and views
#==============================================================================
# The chain files come first, since the shift check takes a netlist only
# when it is newer than them
write_scan_chains $eco_dir/scan_chains.tsv $eco_dir/scan_order.tsv
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $eco_dir/6_final.lef
write_sdc -mode func  $eco_dir/6_final.sdc
write_sdc -mode shift $eco_dir/6_final_shift.sdc

exec $python flow/merge_gds.py --def $eco_dir/6_final.def --tech $layout_tech \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$cell_gds \
  --allow-empty $empty_cells --output $eco_dir/6_final.gds >@ stdout 2>@ stderr

# A stage with router violations or open nets is not handed on
if {$violations > 0 || !$routed} {
  flow_fail "the functional ECO left $violations router violations, routed $routed"
}
