#==============================================================================
# common.tcl : shared procedures of the layout flow
#==============================================================================

#------------------------------------------------------------------------------
# Run settings
#------------------------------------------------------------------------------

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flow_fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

#------------------------------------------------------------------------------
# Tool hooks
#------------------------------------------------------------------------------

# The make include may name a file of the router's own command variants
set hook_file [flow_env FLOW_HOOKS ""]
if {$hook_file ne ""} {
  source $hook_file
}

if {[info commands repair_port_nets] eq ""} {
  proc repair_port_nets {} {
    repair_design
  }
}

if {[info commands repair_hold_missed] eq ""} {
  proc repair_hold_missed {margin} {
    repair_hold $margin
  }
}

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_timing_libraries {corner} {
  foreach lib [dict get $::liberty $corner] {
    read_liberty $lib
  }
}

# One scene a corner, named after it
proc read_timing_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::liberty $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform leaves M8 and M9 without resistance, which stops drop analysis
proc read_wire_parasitics {} {
  source $::rc_script
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc apply_dont_use {} {
  set_dont_use $::dont_use
  set_dont_use $::hold_cells
}

# Only hold repair may use the hold cells. Setup and slew repair would take
# them as the smallest buffers and drive whole buffer trees with them.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

#------------------------------------------------------------------------------
# Recovery by slack
#------------------------------------------------------------------------------

# Smaller sizes of each cell family and flavour, by area, without the
# cells kept out of repair
proc cell_families {} {
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $name -> base drive fast flavour]} {
        continue
      }
      if {[llength [get_lib_cells -quiet */$name]] == 0 || [regexp {^(SDF|DFF|ICG|HB|TIE|DHL|DLL)} $name]} {
        continue
      }
      dict lappend families $base$fast/$flavour [list $name [expr {[$master getWidth] * [$master getHeight]}]]
    }
  }
  dict for {key members} $families {
    dict set families $key [lmap member [lsort -integer -index 1 $members] {lindex $member 0}]
  }
  return $families
}

# Worst setup slack at the outputs of an instance, in ps
proc output_room {name} {
  set room 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set room [expr {min($room, $slack)}]
    }
  }
  return $room
}

# The cheaper cell for a recovery: the LVT twin of an SLVT cell (vt), or the
# next smaller size of the same family and flavour (size)
proc cheaper_cell {kind master families} {
  if {$kind eq "vt"} {
    if {![string match *_ASAP7_75t_SL $master]} {
      return ""
    }
    set twin [regsub {_SL$} $master _L]
    return [expr {[llength [get_lib_cells -quiet */$twin]] ? $twin : ""}]
  }
  if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $master -> base drive fast flavour]} {
    return ""
  }
  set key $base$fast/$flavour
  if {![dict exists $families $key]} {
    return ""
  }
  set sizes [dict get $families $key]
  set index [lsearch -exact $sizes $master]
  return [expr {$index > 0 ? [lindex $sizes [expr {$index - 1}]] : ""}]
}

# Cells on paths with room go to LVT or a smaller size, round by round from
# the most room down. A cell whose outputs then keep less than keep_slack
# goes back. Clock tree cells, spares and cells under dont_touch stay. A
# round that takes the worst setup slack under the floor, or 1 ps under the
# worst slack before it, is undone and ends the recovery.
proc recover_cells {kind thresholds keep_slack floor} {
  set block [ord::get_db_block]
  set families [cell_families]
  set floor [expr {min($floor, [worst_slack -max] - 1.0)}]
  set total 0
  foreach threshold $thresholds {
    set changed [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst isDoNotTouch] || [string match clk* $name] || [string match spare_* $name]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set cheaper [cheaper_cell $kind $master $families]
      if {$cheaper eq ""} {
        continue
      }
      set room [output_room $name]
      if {$room > $threshold && $room < 1e29} {
        dict set changed $name [list $master $cheaper]
      }
    }
    dict for {name masters} $changed {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 1]] 0]
    }

    # Cells that took their paths under keep_slack go back
    set restored 0
    for {set pass 0} {$pass < 3} {incr pass} {
      set back {}
      dict for {name masters} $changed {
        if {[output_room $name] < $keep_slack} {
          lappend back $name
        }
      }
      if {[llength $back] == 0} {
        break
      }
      foreach name $back {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex [dict get $changed $name] 0]] 0]
        dict unset changed $name
      }
      incr restored [llength $back]
    }

    set worst [worst_slack -max]
    if {$worst < $floor} {
      dict for {name masters} $changed {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 0]] 0]
      }
      puts [format "Recovery (%s) above %s ps: %d cells, worst slack %.1f ps under %.1f ps, undone" \
              $kind $threshold [dict size $changed] $worst $floor]
      break
    }
    incr total [dict size $changed]
    puts [format "Recovery (%s) above %s ps: %d cells changed, %d put back, worst slack %.1f ps" \
            $kind $threshold [dict size $changed] $restored $worst]
  }
  return $total
}

#------------------------------------------------------------------------------
# Geometry
#------------------------------------------------------------------------------

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Index runs inside names compare as numbers, so bank[10] follows bank[9].
proc natural_compare {a b} {
  set left  [regexp -all -inline -- {\d+|\D+} $a]
  set right [regexp -all -inline -- {\d+|\D+} $b]
  foreach x $left y $right {
    if {$x eq $y} {
      continue
    }
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {[string is digit $x] && [string is digit $y]} {
      return [expr {$x < $y ? -1 : 1}]
    }
    return [string compare $x $y]
  }
  return 0
}

proc natural_sort {names} {
  return [lsort -command natural_compare $names]
}

#------------------------------------------------------------------------------
# Design queries
#------------------------------------------------------------------------------

proc is_supply_port {bterm} {
  set net [$bterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[is_supply_port $bterm]} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [natural_sort $names]
}

proc instances_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_and_macro_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# Spread ports evenly over one stretch of an edge, each on a routing track.
# The shape lies wholly on the block side of the edge (facing names the way
# out), so pins on the notch sides stay clear of its routing obstructions.
proc spread_pins {ports layer facing edge from to} {
  set count [llength $ports]
  if {$count == 0} {
    flow_fail "no ports for the $facing-facing stretch $from to $to"
  }
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {$facing in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set width [microns [$tech_layer getWidth]]
  set depth $::pin_depth
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * [microns [$tech_layer getPitch]]} {
    flow_fail "$count pins do not fit on $layer between $from and $to"
  }

  set index 0
  foreach port $ports {
    set wanted [dbu [expr {$from + ($index + 0.5) * $step}]]
    set track [lindex $tracks [lsearch -sorted -integer -bisect $tracks $wanted]]
    set along [microns $track]
    switch $facing {
      west  { set location [list [expr {$edge + $depth / 2}] $along]; set size [list $depth $width] }
      east  { set location [list [expr {$edge - $depth / 2}] $along]; set size [list $depth $width] }
      south { set location [list $along [expr {$edge + $depth / 2}]]; set size [list $width $depth] }
      north { set location [list $along [expr {$edge - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

#------------------------------------------------------------------------------
# Floorplan figures
#------------------------------------------------------------------------------

# The notch is the only hard placement blockage, and the L is the core without it
proc notch_blockage {} {
  set found {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend found [$blockage getBBox]
    }
  }
  if {[llength $found] != 1} {
    flow_fail "expected one hard placement blockage for the notch, found [llength $found]"
  }
  return [lindex $found 0]
}

proc l_core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set notch [notch_blockage]
  set overlap_x [expr {max(0, min([$core xMax], [$notch xMax]) - max([$core xMin], [$notch xMin]))}]
  set overlap_y [expr {max(0, min([$core yMax], [$notch yMax]) - max([$core yMin], [$notch yMin]))}]
  return [expr {[microns [$core dx]] * [microns [$core dy]] - [microns $overlap_x] * [microns $overlap_y]}]
}

# Core area of a rectangular outline, um2
proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

# Bounding box of every macro, in DBU: x_min y_min x_max y_max
proc macro_bounds {} {
  set bounds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$bounds eq ""} {
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $bounds x0 y0 x1 y1
        set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
  if {$bounds eq ""} {
    flow_fail "no macro placed"
  }
  return $bounds
}

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

# Violations in a report of detailed_route -output_drc
proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

#------------------------------------------------------------------------------
# Timing
#------------------------------------------------------------------------------

# The functional mode at the slow and fast corners, and each test mode at
# both, read once the tree is built so that port budgets count from it
proc read_mode_constraints {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::sdc_file
  set_propagated_clock [all_clocks]
  dict for {mode file} $::test_modes {
    read_sdc -mode $mode $file
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::liberty $corner]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc report_scene_slack {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "%s, worst slack at %-10s setup %7.1f ps, hold %7.1f ps" $stage $name \
            [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}

# Worst and total setup slack by capture clock against the goal of each,
# with the worst paths of each clock in a line apiece
proc report_placed_timing {goals} {
  set summary {}
  set worst_paths {}
  set met 1
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst 1e30
    set total 0.0
    set failing 0
    set shown 0
    foreach end [find_timing_paths -path_group $name -path_delay max -sort_by_slack \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      if {$shown < 3} {
        lappend worst_paths [format "  %-10s %8.1f  %s -> %s" $name $slack \
                               [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
        incr shown
      }
    }
    set goal [expr {[dict exists $goals $name] ? [dict get $goals $name] : 0.0}]
    if {$worst > 1e20} {
      lappend summary [format "  %-10s %10s %12s %10s %10.1f  %s" $name - - - $goal "no path"]
      continue
    }
    set result met
    if {$worst < $goal} {
      set result missed
      set met 0
    }
    lappend summary [format "  %-10s %10.1f %12.1f %10d %10.1f  %s" $name $worst $total $failing $goal $result]
  }

  puts "Setup at the slow corner"
  puts [format "  %-10s %10s %12s %10s %10s  %s" clock "WNS (ps)" "TNS (ps)" failing "goal (ps)" result]
  puts [join $summary \n]
  puts "Worst paths"
  puts [format "  %-10s %8s  %s" clock "slack" "start -> end"]
  puts [join $worst_paths \n]
  return $met
}

#------------------------------------------------------------------------------
# Clock latency
#------------------------------------------------------------------------------

# Register and macro clock pins that a clock reaches. Clock gates pass the
# clock on and are part of the tree, not its sinks. Macros are added by hand,
# because all_registers lists one clock pin a cell.
proc clock_sinks {clock} {
  set candidates [all_registers -clock_pins -edge_triggered]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          lappend candidates $pin
        }
      }
    }
  }

  set sinks [dict create]
  foreach pin $candidates {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      continue
    }
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      continue
    }
    set passes_clock 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set passes_clock 1
      }
    }
    if {!$passes_clock} {
      dict set sinks $name $pin
    }
  }
  return [dict values $sinks]
}

# Arrival of the clock's rising edge at a pin, counted from the port of its
# source clock, midway between early and late so that the 5% derates cancel.
# Empty where the clock does not reach the pin.
proc pin_clock_latency {pin clock scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  foreach line [split $text \n] {
    if {![string match "($clock ^)*" $line]} {
      continue
    }
    if {![regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      flow_fail "cannot read the arrival at [get_full_name $pin]: $line"
    }
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_clock_latency {pins clock scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set latency [pin_clock_latency $pin $clock $scene]
    if {$latency ne ""} {
      set total [expr {$total + $latency}]
      incr count
    }
  }
  if {$count == 0} {
    flow_fail "$clock reaches none of its [llength $pins] sinks"
  }
  return [expr {$total / $count}]
}
