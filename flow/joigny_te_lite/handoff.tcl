#==============================================================================
# handoff.tcl : joigny_te_lite capture constraints and abstract
#==============================================================================
source flow/common.tcl
source flow/joigny_te_lite/setup.tcl

# Capture constraints shared with joigny_te
set level_name  $design
set handoff_dir [flow_env FLOW_HANDOFF_DIR $build_dir/handoff]
set database    $handoff_dir/$level_name.odb
set capture_sdc [file join [file dirname $sdc_file] joigny_te_capture.sdc]
set test_modes  [dict create capture $capture_sdc]

set_thread_count $threads
read_timing_corners {slow fast}
read_db $database
read_mode_constraints

#==============================================================================
# Capture constraints
#==============================================================================
write_sdc -mode capture $handoff_dir/${level_name}_capture.sdc

#==============================================================================
# Abstract
#==============================================================================
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]

# The rectangle has no routing keep-out, so the writer's OBS over the whole
# die stands and is only opened at the pins
if {[llength [$block getObstructions]] > 0} {
  flow_fail "[llength [$block getObstructions]] routing obstructions in the rectangle"
}
set bloated $handoff_dir/${level_name}_bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

#------------------------------------------------------------------------------
# Rectangles in database units
#------------------------------------------------------------------------------
proc lef_rect {line} {
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    flow_fail "cannot read the LEF line: $line"
  }
  return [lmap value [list $x0 $y0 $x1 $y1] {dbu $value}]
}

proc rect_line {rect} {
  return "     RECT  [join [lmap value $rect {format %.3f [microns $value]}]] ;"
}

# Parts of a that lie outside b. The long parts run along b, so that a row
# of openings leaves one large rectangle and short pieces between them.
proc rect_minus {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set parts {}
  if {$by1 - $by0 >= $bx1 - $bx0} {
    if {$by0 > $ay0} { lappend parts [list $ax0 $ay0 $ax1 $by0] }
    if {$by1 < $ay1} { lappend parts [list $ax0 $by1 $ax1 $ay1] }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 > $ax0} { lappend parts [list $ax0 $y0 $bx0 $y1] }
    if {$bx1 < $ax1} { lappend parts [list $bx1 $y0 $ax1 $y1] }
  } else {
    if {$bx0 > $ax0} { lappend parts [list $ax0 $ay0 $bx0 $ay1] }
    if {$bx1 < $ax1} { lappend parts [list $bx1 $ay0 $ax1 $ay1] }
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$by0 > $ay0} { lappend parts [list $x0 $ay0 $x1 $by0] }
    if {$by1 < $ay1} { lappend parts [list $x0 $by1 $x1 $ay1] }
  }
  return $parts
}

proc rect_and {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list [list $x0 $y0 $x1 $y1]]
}

#------------------------------------------------------------------------------
# Pin openings
#------------------------------------------------------------------------------
# Each signal pin is cleared of OBS on its own layer and the layers next to
# it, by two pitches of each layer all round and out to its edge, as on
# joigny_te. Metal of other nets in such an opening stays covered, and the
# router keeps its spacing to that OBS. Supply pins stay covered.
set die_rect [list 0 0 $die_x $die_y]
set opening_pitches 2

proc nearest_edge {rect} {
  lassign $rect x0 y0 x1 y1
  set gaps [list west $x0 south $y0 east [expr {$::die_x - $x1}] north [expr {$::die_y - $y1}]]
  lassign [lsort -stride 2 -index 1 -integer $gaps] facing
  return [list $facing [dict get [list west 0 south 0 east $::die_x north $::die_y] $facing]]
}

proc openings_of_pin {rect layer_name} {
  lassign $rect x0 y0 x1 y1
  lassign [nearest_edge $rect] facing edge
  set level [[$::tech findLayer $layer_name] getRoutingLevel]
  set found {}
  foreach neighbour [list [expr {$level - 1}] $level [expr {$level + 1}]] {
    set layer [$::tech findRoutingLayer $neighbour]
    if {$layer eq "NULL"} {
      continue
    }
    set margin [expr {$::opening_pitches * [$layer getPitch]}]
    set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                     [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    lset window [dict get {west 0 south 1 east 2 north 3} $facing] $edge
    lappend found [$layer getName] $window
  }
  return $found
}

#------------------------------------------------------------------------------
# Block metal near the outline
#------------------------------------------------------------------------------
set band        [dbu 1.0]
set bin_size    [dbu 2.0]
set metal_bins  [dict create]

proc near_outline {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {$x0 < $::band || $y0 < $::band || $x1 > $::die_x - $::band || $y1 > $::die_y - $::band}]
}

proc bins_of {rect} {
  lassign $rect x0 y0 x1 y1
  set keys {}
  for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
    for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

proc add_metal {net layer rect} {
  if {[near_outline $rect]} {
    foreach key [bins_of $rect] {
      dict lappend ::metal_bins $layer,$key [list $net $rect]
    }
  }
}

proc add_via_metal {net shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      add_metal $net [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        add_metal $name [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set bbox [$wire getBBox]
  if {$bbox eq "NULL" || ![near_outline [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      add_via_metal $name $shape
    } else {
      add_metal $name [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# Parts of an opening clear of the metal of other nets
proc clear_parts {layer window own_net} {
  set parts [list $window]
  foreach key [bins_of $window] {
    if {![dict exists $::metal_bins $layer,$key]} {
      continue
    }
    foreach item [dict get $::metal_bins $layer,$key] {
      lassign $item net rect
      if {$net eq $own_net} {
        continue
      }
      set parts [concat {*}[lmap part $parts {rect_minus $part $rect}]]
    }
  }
  return $parts
}

#------------------------------------------------------------------------------
# Openings of every signal pin
#------------------------------------------------------------------------------
set file [open $bloated]
set lines [split [read $file] \n]
close $file
file delete $bloated

set openings [dict create]
set section ""
set layer ""
set signal 1
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin_name]} {
    set section pin
    set signal 1
    set bterm [$block findBTerm $pin_name]
    set own_net [expr {$bterm ne "NULL" && [$bterm getNet] ne "NULL" ? [[$bterm getNet] getName] : ""}]
  } elseif {[regexp {^  OBS} $line]} {
    set section obs
  } elseif {[regexp {^  END} $line]} {
    set section ""
  }
  if {$section eq "pin" && [regexp {USE (POWER|GROUND)} $line]} {
    set signal 0
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  }
  if {$section eq "pin" && $signal && [regexp {^\s*RECT} $line]} {
    foreach {name window} [openings_of_pin [lef_rect $line] $layer] {
      dict lappend openings $name {*}[clear_parts $name $window $own_net]
    }
  }
}

#------------------------------------------------------------------------------
# OBS cut to the die
#------------------------------------------------------------------------------
set output {}
set obs_layer ""
set obs_rects {}
proc flush_layer {} {
  upvar output output obs_layer obs_layer obs_rects obs_rects
  if {$obs_layer eq ""} {
    return
  }
  set rects {}
  foreach rect $obs_rects {
    lappend rects {*}[rect_and $rect $::die_rect]
  }
  if {[dict exists $::openings $obs_layer]} {
    foreach hole [dict get $::openings $obs_layer] {
      set rects [concat {*}[lmap rect $rects {rect_minus $rect $hole}]]
    }
  }
  if {[llength $rects] > 0} {
    lappend output "    LAYER $obs_layer ;"
    foreach rect $rects {
      lappend output [rect_line $rect]
    }
  }
  set obs_layer ""
  set obs_rects {}
}

set section ""
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set section obs
    lappend output $line
    continue
  }
  if {$section eq "obs"} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      flush_layer
      set obs_layer $name
    } elseif {[regexp {^\s*RECT} $line]} {
      lappend obs_rects [lef_rect $line]
    } elseif {[regexp {^  END} $line]} {
      flush_layer
      set section ""
      lappend output $line
    } elseif {[string trim $line] ne ""} {
      flow_fail "unexpected line in the OBS of the abstract: $line"
    }
    continue
  }
  lappend output $line
}

set file [open $handoff_dir/$level_name.lef w]
puts -nonewline $file [join $output \n]
close $file
puts [format "Abstract: %.2f x %.2f um, OBS over the rectangle, pins cleared on %s" \
  [microns $die_x] [microns $die_y] [lsort [dict keys $openings]]]
