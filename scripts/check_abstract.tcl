#==============================================================================
# check_abstract.tcl : abstract LEF against the routed block
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]

set lef_file     [flow_env CHECK_LEF     $build_dir/handoff/$design.lef]
set db_file      [flow_env CHECK_ODB     $build_dir/handoff/$design.odb]
set netlist_file [flow_env CHECK_NETLIST $build_dir/handoff/$design.v]

# A level without notch settings has a rectangular outline
set rectangle    [expr {![info exists notch_width]}]
set outline_name [expr {$rectangle ? "rectangle" : "L"}]

# A pin may stand this far inside its edge, as the pins at the notch do
set pin_gap        [expr {$rectangle ? 0.0 : $notch_pin_gap}]
set edge_tolerance [expr {$pin_gap + 0.001}]
# Open area allowed on a layer for each pin, in pitches of the layer round it
set opening_allowance 3
# Metal of the block closer than this to the outline is checked for cover
set edge_band 1.5
# Offset of the block in the scratch top, a multiple of every track pitch
set top_offset 17.28

set failures 0
proc fail {message} {
  if {$::failures < 20} {
    puts "FAIL: $message"
  } elseif {$::failures == 20} {
    puts "FAIL: further failures counted, not shown"
  }
  incr ::failures
}
proc pass {message} {
  puts "ok:   $message"
}
proc finish {} {
  if {$::failures > 0} {
    puts "Abstract check: $::failures failures"
    exit 1
  }
  puts "Abstract check: passed"
  exit 0
}

foreach file [list $lef_file $db_file $netlist_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
    finish
  }
}

#==============================================================================
# Layout
#==============================================================================
read_db $db_file
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
puts [format "Abstract %s against %s (%.3f x %.3f um)" $lef_file $db_file [microns $die_x] [microns $die_y]]

# Notch of the floorplan: the routing obstructions that reach the die's
# northeast corner. The rectangle has none, and its corner is the die's.
set notch ""
if {$rectangle} {
  if {[llength [$block getObstructions]] > 0} {
    fail "the routed database has [llength [$block getObstructions]] routing obstructions, the rectangle none"
  }
  set notch [list $die_x $die_y]
} else {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == $die_x && [$box yMax] == $die_y} {
      set notch [list [$box xMin] [$box yMin]]
    }
  }
}
if {$notch eq ""} {
  fail "the routed database has no routing obstruction over the notch"
  finish
}
lassign $notch notch_x notch_y

# Corner that the specification keeps free for the debug block
if {!$rectangle} {
  set corner_x [expr {min($notch_x, round($die_x * (1.0 - $notch_width)))}]
  set corner_y [expr {min($notch_y, round($die_y * (1.0 - $notch_height)))}]
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set signal_stack [lrange $routing_layers 0 [lsearch $routing_layers $top_signal_layer]]

#------------------------------------------------------------------------------
# Rectangles in database units
#------------------------------------------------------------------------------
proc box_rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0
  }
  return [expr {wide($dx) * $dy}]
}

proc area {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}

proc rect_text {rect} {
  return "([join [lmap value $rect {format %.3f [microns $value]}] {, }])"
}

proc in_notch {rect x y} {
  lassign $rect x0 y0 x1 y1
  return [expr {$x1 > $x && $y1 > $y}]
}

#==============================================================================
# Read back
#==============================================================================
if {[catch {read_lef -library $lef_file} message]} {
  fail "the router cannot read $lef_file: $message"
  finish
}
set master NULL
foreach lib [$db getLibs] {
  if {[$lib findMaster $design] ne "NULL"} {
    set master [$lib findMaster $design]
  }
}
if {$master eq "NULL"} {
  fail "$lef_file holds no macro $design"
  finish
}
if {[$master getType] ne "BLOCK"} {
  fail "$design is of class [$master getType], not BLOCK"
} else {
  pass "reads back as block $design with [llength [$master getMTerms]] pins"
}

#==============================================================================
# Outline
#==============================================================================
lassign [$master getOrigin] origin_x origin_y
if {[$master getWidth] != $die_x || [$master getHeight] != $die_y || $origin_x != 0 || $origin_y != 0} {
  fail [format "SIZE %.3f x %.3f um from (%.3f, %.3f), the die is %.3f x %.3f um" \
          [microns [$master getWidth]] [microns [$master getHeight]] [microns $origin_x] \
          [microns $origin_y] [microns $die_x] [microns $die_y]]
} else {
  pass [format "SIZE %.3f x %.3f um equals the die" [microns $die_x] [microns $die_y]]
}

# OBS by layer
set obs [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    fail "OBS [rect_text [box_rect $box]] has no layer"
    continue
  }
  dict lappend obs [$layer getName] [box_rect $box]
}

set outside 0
foreach {layer rects} $obs {
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $die_x || $y1 > $die_y} {
      fail "OBS on $layer [rect_text $rect] leaves the die"
      incr outside
    }
  }
}
if {$outside == 0} {
  pass "OBS on [dict size $obs] layers lie inside the die"
}

#------------------------------------------------------------------------------
# Notch
#------------------------------------------------------------------------------
# Layers with OBS and pins with shapes that reach into a corner cut-out
proc shapes_in_corner {x y} {
  set layers {}
  set pins {}
  foreach {layer rects} $::obs {
    foreach rect $rects {
      if {[in_notch $rect $x $y] && $layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  foreach mterm [$::master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[in_notch [box_rect $box] $x $y] && [$mterm getName] ni $pins} {
          lappend pins [$mterm getName]
        }
      }
    }
  }
  return [list $layers $pins]
}

proc corner_result {x y label} {
  lassign [shapes_in_corner $x $y] layers pins
  if {[llength $layers] + [llength $pins] > 0} {
    fail "OBS on [llength $layers] layers ([join [lrange $layers 0 3] {, }]...) and [llength $pins] pins in the $label"
  } else {
    pass "no OBS or pin shape in the $label"
  }
}

if {$rectangle} {
  pass "no notch: the routed database has no routing obstruction"
} else {
  set width_share  [expr {double($die_x - $notch_x) / $die_x}]
  set height_share [expr {double($die_y - $notch_y) / $die_y}]
  corner_result $notch_x $notch_y [format "floorplan notch from (%.3f, %.3f), %.3f W by %.3f H" \
    [microns $notch_x] [microns $notch_y] $width_share $height_share]
}

if {!$rectangle && ($corner_x < $notch_x || $corner_y < $notch_y)} {
  fail [format "floorplan notch is under %.2f W by %.2f H, which reaches from (%.3f, %.3f)" \
          $notch_width $notch_height [microns $corner_x] [microns $corner_y]]
  corner_result $corner_x $corner_y [format "%.2f W by %.2f H corner" $notch_width $notch_height]
}

#------------------------------------------------------------------------------
# Cover of the outline
#------------------------------------------------------------------------------
if {$rectangle} {
  set l_rects [list [list 0 0 $die_x $die_y]]
} else {
  set l_rects [list [list 0 0 $die_x $notch_y] [list 0 $notch_y $notch_x $die_y]]
}
set l_area 0
foreach rect $l_rects {
  incr l_area [area $rect]
}

# Open area that a pin may claim on its layer and the layers next to it: the
# pin grown by some pitches of the layer, and by its own length and the notch
# gap toward the edge
set signal_boxes {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend signal_boxes [[$box getTechLayer] getRoutingLevel] [box_rect $box]
    }
  }
}
proc pin_allowance {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set level [$layer getRoutingLevel]
  set margin [expr {$::opening_allowance * [$layer getPitch]}]
  set total 0
  foreach {pin_level rect} $::signal_boxes {
    if {abs($pin_level - $level) > 1} {
      continue
    }
    lassign $rect x0 y0 x1 y1
    set reach [expr {max($x1 - $x0, $y1 - $y0) + [dbu $::pin_gap]}]
    incr total [expr {wide($x1 - $x0 + 2 * $margin + $reach) * ($y1 - $y0 + 2 * $margin + $reach)}]
  }
  return $total
}

# Rectangles of one layer may not overlap, so that their areas add up
proc overlapping_pair {rects} {
  set active {}
  foreach rect [lsort -integer -index 0 $rects] {
    set kept {}
    foreach other $active {
      if {[lindex $other 2] <= [lindex $rect 0]} {
        continue
      }
      if {[overlap_area $rect $other] > 0} {
        return [list $rect $other]
      }
      lappend kept $other
    }
    set active [lappend kept $rect]
  }
  return {}
}

set missing {}
foreach layer $signal_stack {
  if {![dict exists $obs $layer]} {
    lappend missing $layer
  }
}
if {[llength $missing] > 0} {
  fail "no OBS on the signal layers $missing"
}
set covered_layers 0
dict for {layer rects} $obs {
  set pair [overlapping_pair $rects]
  if {[llength $pair] > 0} {
    fail "OBS on $layer overlap: [rect_text [lindex $pair 0]] and [rect_text [lindex $pair 1]]"
    continue
  }
  set covered 0
  foreach rect $rects {
    foreach part $l_rects {
      incr covered [overlap_area $rect $part]
    }
  }
  set open [expr {$l_area - $covered}]
  set allowed 0
  if {[[$tech findLayer $layer] getType] eq "ROUTING"} {
    set allowed [pin_allowance $layer]
  }
  if {$open > $allowed} {
    fail [format "OBS on %s leave %.2f um2 of the %s open, the pins account for %.2f um2" \
            $layer [expr {$open / 1e6}] $outline_name [expr {$allowed / 1e6}]]
  } else {
    incr covered_layers
  }
}
if {$covered_layers == [dict size $obs] && [llength $missing] == 0} {
  pass "OBS cover the $outline_name on [dict size $obs] layers, M1 to $top_signal_layer among them, but for openings at the pins"
}

#------------------------------------------------------------------------------
# Block metal under the OBS
#------------------------------------------------------------------------------
# Every wire of the block near the outline lies under OBS of its layer,
# unless it belongs to the net of a port and lies next to that port's pin,
# where the top may meet it
set band [dbu $edge_band]
proc near_outline {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {$x0 < $::band || $y0 < $::band || $x1 > $::die_x - $::band || $y1 > $::die_y - $::band
                || ($x1 > $::notch_x - $::band && $y1 > $::notch_y - $::band)}]
}
proc covered_by_obs {layer rect} {
  if {![dict exists $::obs $layer]} {
    return 0
  }
  set need [area $rect]
  if {$need == 0} {
    return 1
  }
  set have 0
  foreach other [dict get $::obs $layer] {
    incr have [overlap_area $rect $other]
  }
  return [expr {$have >= $need}]
}

# Metal of a via of the wire, layer and rectangle in turn
proc via_metal {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  set found {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend found [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $found
}

set port_pins [dict create]
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {[$bterm getNet] eq "NULL" || [is_supply_port $bterm] || $mterm eq "NULL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend port_pins [[$bterm getNet] getName] [box_rect $box]
    }
  }
}
set pin_reach [dbu 1.0]
proc next_to_own_pin {net rect} {
  if {![dict exists $::port_pins $net]} {
    return 0
  }
  foreach pin [dict get $::port_pins $net] {
    lassign $pin x0 y0 x1 y1
    set grown [list [expr {$x0 - $::pin_reach}] [expr {$y0 - $::pin_reach}] \
                    [expr {$x1 + $::pin_reach}] [expr {$y1 + $::pin_reach}]]
    if {[overlap_area $rect $grown] > 0} {
      return 1
    }
  }
  return 0
}

set exposed 0
set checked 0
set at_pins 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set net_name [$net getName]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [near_outline [box_rect $wire]]} {
        lappend shapes [[$wire getTechLayer] getName] [box_rect $wire]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set bbox [$wire getBBox]
    if {$bbox ne "NULL" && [near_outline [box_rect $bbox]]} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lappend shapes {*}[via_metal $shape]
        } elseif {[near_outline [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
          lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach {layer rect} $shapes {
    incr checked
    if {![covered_by_obs $layer $rect]} {
      if {[next_to_own_pin $net_name $rect]} {
        incr at_pins
        continue
      }
      if {$exposed < 5} {
        fail "net $net_name has metal on $layer at [rect_text $rect] outside the OBS"
      }
      incr exposed
    }
  }
}
if {$exposed > 0} {
  fail "$exposed shapes of the block's metal near the outline lie outside the OBS"
} else {
  pass "$checked shapes within $edge_band um of the outline lie under OBS, but $at_pins of port nets at their own pins"
}

#==============================================================================
# Pins
#==============================================================================
# Ports of the netlist, bit by bit
set file [open $netlist_file]
set text [read $file 1000000]
close $file
set ports [dict create]
foreach {match direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
  if {$msb eq ""} {
    dict set ports $name [string toupper $direction]
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports "$name\[$bit\]" [string toupper $direction]
  }
}
if {[dict size $ports] == 0} {
  fail "no port declarations in $netlist_file"
}

# Side and layer of each group from the floorplan settings
if {$rectangle} {
  set sides [list \
    south       [concat $south_pins $clock_pins]    $pins_vertical \
    east        [concat $east_pins $timestamp_pins] $pins_horizontal \
    west        [concat $west_pins $scan_pins]      $pins_horizontal]
} else {
  set sides [list \
    south       [concat $south_pins $clock_pins] $pins_vertical \
    notch_west  $notch_west_pins                  $pins_horizontal \
    notch_south $notch_south_pins                 $pins_vertical \
    west        [concat $west_pins $scan_pins]    $pins_horizontal]
}

proc expected_side {name} {
  foreach {side patterns layer} $::sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $side $layer]
      }
    }
  }
  return {}
}

proc side_of {rect} {
  lassign $rect x0 y0 x1 y1
  set tolerance [dbu $::edge_tolerance]
  set found {}
  if {$y0 <= $tolerance} { lappend found south }
  if {$x0 <= $tolerance} { lappend found west }
  if {$x1 >= $::die_x - $tolerance && $y1 <= $::notch_y} { lappend found east }
  if {$y1 >= $::die_y - $tolerance && $x1 <= $::notch_x} { lappend found north }
  if {$x1 <= $::notch_x && $x1 >= $::notch_x - $tolerance && $y0 >= $::notch_y} { lappend found notch_west }
  if {$y1 <= $::notch_y && $y1 >= $::notch_y - $tolerance && $x0 >= $::notch_x} { lappend found notch_south }
  return $found
}

set lef_names {}
set supply {}
set wrong 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply $name
    continue
  }
  lappend lef_names $name
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of the netlist"
    incr wrong
    continue
  }
  if {[$mterm getIoType] ne [dict get $ports $name]} {
    fail "pin $name is [$mterm getIoType], the netlist has [dict get $ports $name]"
    incr wrong
  }
  set expected [expected_side $name]
  if {$expected eq ""} {
    fail "pin $name belongs to no pin group of the floorplan"
    incr wrong
    continue
  }
  lassign $expected side layer
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] == 0} {
    fail "pin $name has no shape"
    incr wrong
    continue
  }
  foreach box $boxes {
    set rect [box_rect $box]
    set box_layer [[$box getTechLayer] getName]
    set box_sides [side_of $rect]
    if {$box_layer ne $layer || $side ni $box_sides} {
      fail "pin $name on $box_layer at [rect_text $rect] ([join $box_sides /]), expected $layer on the $side side"
      incr wrong
    }
  }
}
foreach name [dict keys $ports] {
  if {$name ni $lef_names} {
    fail "port $name of the netlist has no pin"
    incr wrong
  }
}
if {$wrong == 0} {
  pass "[llength $lef_names] pins match the netlist's ports in name, direction, side and layer"
}

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] > 0} {
    lappend supply_nets [$net getName]
  }
}
if {[lsort $supply] ne [lsort $supply_nets]} {
  fail "supply pins [lsort $supply], the block has [lsort $supply_nets]"
} else {
  pass "supply pins [lsort $supply]"
}

#==============================================================================
# Pin access
#==============================================================================
# The block alone in a scratch top, each signal pin on a net of its own. The
# router must find an access point on every pin.
odb::dbChip_destroy [$db getChip]
set chip [odb::dbChip_create $db]
set top [odb::dbBlock_create $chip scratch_top]
set offset [dbu $top_offset]
$top setDieArea [odb::Rect top_die 0 0 [expr {$die_x + 2 * $offset}] [expr {$die_y + 2 * $offset}]]
source $track_script
set inst [odb::dbInst_create $top $master u_block]
$inst setLocation $offset $offset
$inst setPlacementStatus FIRM
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [odb::dbNet_create $top [$mterm getName]]
  $iterm connect $net
  odb::dbBTerm_create $net [$mterm getName]
}
if {[catch {pin_access} message]} {
  fail "the router finds no access point on some pins ($message, listed in the log)"
} else {
  pass "the router finds access points on all [llength $lef_names] signal pins"
}

finish
