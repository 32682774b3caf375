#==============================================================================
# spares.tcl : joigny_te spare cell clusters for metal-only changes
#==============================================================================
source flow/common.tcl
source flow/joigny_te/setup.tcl

set_thread_count $threads
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set db    [ord::get_db]

#==============================================================================
# Regions
#==============================================================================

# The core is cut into a grid of regions close to the spare pitch. A region
# that holds registers gets one cluster.
set core    [$block getCoreArea]
set core_x  [microns [$core xMin]]
set core_y  [microns [$core yMin]]
set columns [expr {max(1, round([microns [$core dx]] / $spare_pitch))}]
set rows    [expr {max(1, round([microns [$core dy]] / $spare_pitch))}]
set pitch_x [expr {[microns [$core dx]] / $columns}]
set pitch_y [expr {[microns [$core dy]] / $rows}]
puts [format "Spare grid: %d x %d regions of %.2f x %.2f um" $columns $rows $pitch_x $pitch_y]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_register {inst} {
  return [expr {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] && \
                ![string match spare_* [$inst getName]]}]
}

set registers {}
set by_region [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  lassign [center_of $inst] x y
  set column [expr {min($columns - 1, int(($x - $core_x) / $pitch_x))}]
  set row    [expr {min($rows - 1, int(($y - $core_y) / $pitch_y))}]
  dict lappend by_region [format "r%02dc%02d" $row $column] [list $inst $x $y]
  lappend registers [list $inst $x $y]
}

#==============================================================================
# Blocked ground
#==============================================================================

# Macros with their halo and the notch take no spare
set notch [notch_blockage]
set blocked [list [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc is_blocked {x y} {
  foreach box $::blocked {
    lassign $box x_min y_min x_max y_max
    if {[dbu $x] >= $x_min && [dbu $x] <= $x_max && [dbu $y] >= $y_min && [dbu $y] <= $y_max} {
      return 1
    }
  }
  return 0
}

#==============================================================================
# Clusters
#==============================================================================

# Inputs of the NOR and OAI gates are tied high, every other input low, so
# both tie cells carry loads and each gate output rests at a known level
proc tie_level {kind pin} {
  if {$kind in {nor oai22}} {
    return hi
  }
  return lo
}

proc make_cluster {region x y} {
  set block [ord::get_db_block]
  set lo [odb::dbNet_create $block "spare_${region}_lo"]
  set hi [odb::dbNet_create $block "spare_${region}_hi"]
  set cells {}
  foreach {kind master count} $::spare_cells {
    set master_cell [[ord::get_db] findMaster "${master}_$::spare_flavor"]
    if {$master_cell eq "NULL"} {
      flow_fail "no spare master ${master}_$::spare_flavor"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name "spare_${region}_$kind$index"
      set inst [odb::dbInst_create $block $master_cell $name]
      foreach mterm [$master_cell getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm $pin] connect $lo
        } elseif {$kind eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm $pin] connect $hi
        } elseif {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm $pin] connect [expr {[tie_level $kind $pin] eq "hi" ? $hi : $lo}]
        }
      }
      lappend cells $inst
    }
  }

  # Two strips of cells in neighbouring rows, centred on the target
  set half [expr {([llength $cells] + 1) / 2}]
  set row_height [microns [[[lindex $cells 0] getMaster] getHeight]]
  foreach strip [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] \
          offset [list 0 $row_height] {
    set width 0.0
    foreach inst $strip {
      set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $strip {
      $inst setLocation [dbu $left] [dbu [expr {$y + $offset - $row_height}]]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [microns [[$inst getMaster] getWidth]]}]
    }
  }
  return $cells
}

# Each cluster goes to its region's centre, moved toward the centroid of the
# region's registers by the reach at most. Where that spot is blocked it goes
# beside the region's register nearest the centre.
set targets [dict create]
dict for {region members} $by_region {
  scan $region "r%dc%d" row column
  set center_x [expr {$core_x + ($column + 0.5) * $pitch_x}]
  set center_y [expr {$core_y + ($row + 0.5) * $pitch_y}]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member inst x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dx [expr {$sum_x / [llength $members] - $center_x}]
  set dy [expr {$sum_y / [llength $members] - $center_y}]
  set length [expr {hypot($dx, $dy)}]
  set scale [expr {$length > $spare_reach ? $spare_reach / $length : 1.0}]
  set target_x [expr {$center_x + $scale * $dx}]
  set target_y [expr {$center_y + $scale * $dy}]
  if {[is_blocked $target_x $target_y]} {
    set best 1e30
    foreach member $members {
      lassign $member inst x y
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$distance < $best} {
        set best $distance
        set target_x $x
        set target_y $y
      }
    }
  }
  dict set targets $region [list $target_x $target_y]
}

# Reach is the limit less the room that legalizing may take. A register
# beyond reach of every target, in a corner of a region whose cluster moved
# toward the far side, draws the nearest target toward it by the distance it
# lies beyond.
set reach [expr {$spare_limit - $spare_legal_room}]
foreach member $registers {
  lassign $member inst x y
  set nearest ""
  set best 1e30
  dict for {region target} $targets {
    lassign $target target_x target_y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best} {
      set best    $distance
      set nearest $region
    }
  }
  if {$best > $reach} {
    lassign [dict get $targets $nearest] target_x target_y
    set pull [expr {($best - $reach + 0.1) / $best}]
    dict set targets $nearest [list [expr {$target_x + $pull * ($x - $target_x)}] \
                                    [expr {$target_y + $pull * ($y - $target_y)}]]
    puts [format "Cluster %s drawn %.2f um toward %s" $nearest [expr {$best - $reach}] [$inst getName]]
  }
}

# A cluster whose registers all lie within reach of other clusters is left
# out, the sparsest regions first.
set cover [dict create]
foreach member $registers {
  lassign $member inst x y
  set near {}
  dict for {region target} $targets {
    lassign $target target_x target_y
    if {abs($x - $target_x) + abs($y - $target_y) <= $reach} {
      lappend near $region
    }
  }
  if {[llength $near] == 0} {
    flow_fail "[$inst getName] lies beyond $reach um of every cluster target"
  }
  dict set cover [$inst getName] $near
}
set left_out 0
foreach region [lsort -command {apply {{a b} {
    expr {[llength [dict get $::by_region $a]] - [llength [dict get $::by_region $b]]}}}} \
    [dict keys $targets]] {
  set removable 1
  dict for {name near} $cover {
    if {$near eq $region} {
      set removable 0
      break
    }
  }
  if {!$removable} {
    continue
  }
  dict for {name near} $cover {
    set index [lsearch -exact $near $region]
    if {$index >= 0} {
      dict set cover $name [lreplace $near $index $index]
    }
  }
  dict unset targets $region
  incr left_out
}
puts "Regions with registers: [dict size $by_region], clusters left out as covered: $left_out"

set clusters [dict create]
dict for {region target} $targets {
  dict set clusters $region [make_cluster $region {*}$target]
}

# Legalized with the other cells, then held. Gates, ties and tie nets are
# kept from repair. The flops stay free of dont_touch, which would stop the
# tree builder, and are held by their placement status.
detailed_placement
foreach region [dict keys $clusters] {
  foreach inst [dict get $clusters $region] {
    $inst setPlacementStatus FIRM
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach level {lo hi} {
    [$block findNet "spare_${region}_$level"] setDoNotTouch 1
  }
}
global_connect
check_placement

#==============================================================================
# Reach
#==============================================================================
set centers [dict create]
dict for {region cells} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    lassign [center_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set centers $region [list [format %.2f [expr {$sum_x / [llength $cells]}]] \
                                [format %.2f [expr {$sum_y / [llength $cells]}]]]
}

set report [open $build_dir/spares.tsv w]
puts $report "region\tx_um\ty_um\tcells\tregisters\tfarthest_um"
set farthest 0.0
set beyond 0
dict for {region members} $by_region {
  set region_farthest 0.0
  foreach member $members {
    lassign $member inst x y
    set nearest 1e30
    dict for {other center} $centers {
      lassign $center cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    set region_farthest [expr {max($region_farthest, $nearest)}]
    if {$nearest > $spare_limit} {
      incr beyond
    }
  }
  set farthest [expr {max($farthest, $region_farthest)}]
  if {[dict exists $centers $region]} {
    lassign [dict get $centers $region] cx cy
    set cells [llength [dict get $clusters $region]]
  } else {
    lassign {- -} cx cy
    set cells 0
  }
  puts $report [format "%s\t%s\t%s\t%d\t%d\t%.2f" $region $cx $cy $cells [llength $members] $region_farthest]
}
close $report

set spare_count 0
set spare_area 0.0
dict for {region cells} $clusters {
  foreach inst $cells {
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "Spare clusters: %d, %d cells, %.1f um2" [dict size $clusters] $spare_count $spare_area]
puts [format "Registers: %d, farthest from a cluster %.2f um (limit %.1f um), beyond the limit %d" \
        [llength $registers] $farthest $spare_limit $beyond]

lassign [cell_and_macro_area] cell_area macro_area
puts [format "Utilization over the L: %.1f %% (cells %.1f um2, macros %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / [l_core_area]}] $cell_area $macro_area]

write_db $build_dir/3_spares.odb
write_def $build_dir/3_spares.def

if {$beyond > 0} {
  flow_fail "$beyond registers lie beyond $spare_limit um of a spare cluster"
}
