#==============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed block
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]
source flow/scan.tcl

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------
set max_utilization  62.0
set die_aspect       2.0
set top_signal_layer M7
set allowed_orients  {R0 MY}
set chain_count      8
set notch_share      {0.40 0.45}
set notch_excess     0.02
# Routed cells and SRAMs of the frozen design (run s6), which set the outline
set frozen_area      16574.0
set edge_tolerance   0.5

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

proc wire_segments {wire} {
  set segments {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $segments
}

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------
set database [flow_env FLOW_CHECK_DB $build_dir/3_place.odb]
set chain_dir [file dirname $database]
if {![file exists $database]} {
  flow_fail "$database is missing"
}
if {[file extension $database] eq ".def"} {
  read_physical
  read_def $database
} else {
  read_db $database
}

# The SDC names the generated clocks whose gates root trees of their own
read_timing_libraries slow
read_sdc $sdc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
puts "Checking $database ([format %.2f $die_width] x [format %.2f $die_height] um)"

# Layer order, M1 first
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set top_index [lsearch $routing_layers $top_signal_layer]
proc signal_layer_ok {name} {
  set index [lsearch $::routing_layers $name]
  return [expr {$index >= 0 && $index <= $::top_index}]
}

#==============================================================================
# Settings
#==============================================================================
if {$utilization > $max_utilization} {
  fail "outline sized for $utilization % utilization, over $max_utilization %"
} else {
  pass "outline sized for $utilization % utilization"
}
lassign [split $signal_layers -] low high
if {![signal_layer_ok $low] || ![signal_layer_ok $high]} {
  fail "flow signal layers $signal_layers leave M1 to $top_signal_layer"
} else {
  pass "flow signal layers $signal_layers"
}
foreach layer [list $pins_horizontal $pins_vertical] {
  if {![signal_layer_ok $layer]} {
    fail "flow pin layer $layer is above $top_signal_layer"
  }
}
if {$sync_chains + 1 != $chain_count || $hclk_chain != $chain_count - 1} {
  fail "flow chains: $sync_chains synchronous and hclk chain $hclk_chain, expected 7 and 7"
}
foreach orient $macro_orients {
  if {$orient ni $allowed_orients} {
    fail "flow macro orientation $orient"
  }
}

#==============================================================================
# Outline and notch
#==============================================================================
if {abs($die_width / $die_height - $die_aspect) > 0.01} {
  fail "die is [format %.3f [expr {$die_width / $die_height}]]:1, expected 2:1"
} else {
  pass "die aspect 2:1"
}

# The notch is the routing obstruction that reaches the die's northeast corner
set notch ""
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    if {$notch eq ""} {
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {$notch ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "notch obstructions differ between layers"
    }
    lappend notch_layers [[$box getTechLayer] getName]
  }
}
if {$notch eq ""} {
  flow_fail "no routing obstruction over the notch"
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set notch_x [microns $notch_x0]
set notch_y [microns $notch_y0]
foreach layer $routing_layers {
  if {$layer ni $notch_layers} {
    fail "notch has no routing obstruction on $layer"
  }
}
set width_share  [expr {($die_width - $notch_x) / $die_width}]
set height_share [expr {($die_height - $notch_y) / $die_height}]
lassign $notch_share least_width least_height
if {$width_share < $least_width - 1e-6 || $height_share < $least_height - 1e-6
    || $width_share > $least_width + $notch_excess || $height_share > $least_height + $notch_excess} {
  fail [format "notch is %.3f W by %.3f H, expected at least %.2f W by %.2f H" \
          $width_share $height_share $least_width $least_height]
} else {
  pass [format "notch %.3f W by %.3f H, obstructed on %d layers" $width_share $height_share [llength $notch_layers]]
}

# Outline from 62% of the frozen area: the smallest die on the outline step
# whose L holds it. The steps must be those of the kit's rows and sites.
set kit_site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set kit_site [$lib findSite $site]
  }
}
if {$kit_site eq "NULL"} {
  flow_fail "site $site is not in the libraries"
}
foreach {name value} [list outline_step [expr {2 * [microns [$kit_site getHeight]]}] \
                           notch_step_x [microns [$kit_site getWidth]] \
                           notch_step_y [microns [$kit_site getHeight]]] {
  if {abs([set $name] - $value) > 1e-6} {
    fail "flow $name is [set $name], the kit's rows and sites give $value"
  }
}
proc outline_l_core {width} {
  set height  [expr {$width / $::die_aspect}]
  set notch_x [snap_down [expr {$width * (1.0 - [lindex $::notch_share 0])}] $::notch_step_x]
  set notch_y [snap_down [expr {$height * (1.0 - [lindex $::notch_share 1])}] $::notch_step_y]
  return [expr {($width - 2 * $::core_margin) * ($height - 2 * $::core_margin)
                - ($width - $notch_x) * ($height - $notch_y)}]
}
set core_need [expr {$frozen_area / ($max_utilization / 100.0)}]
set l_here    [outline_l_core $die_width]
set l_smaller [outline_l_core [expr {$die_width - $outline_step}]]
set message [format "L-shaped core of the outline %.1f um2, one step smaller %.1f um2, needed %.1f um2" \
               $l_here $l_smaller $core_need]
if {$l_here < $core_need - 1e-6 || $l_smaller >= $core_need} {
  fail $message
} else {
  pass $message
}

# Hard placement blockage over the notch
set blockage [notch_blockage]
if {[$blockage xMin] > $notch_x0 || [$blockage yMin] > $notch_y0} {
  fail "placement blockage does not cover the notch"
} else {
  pass "placement blockage covers the notch"
}

# No cell or wire in the notch
proc overlaps_notch {box} {
  return [expr {[$box xMax] > $::notch_x0 && [$box yMax] > $::notch_y0}]
}
set inside 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps_notch [$inst getBBox]]} {
    if {$inside < 5} {
      fail "[$inst getName] lies in the notch"
    }
    incr inside
  }
}
set wired 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps_notch $shape]} {
        fail "net [$net getName] has a special wire in the notch"
        incr wired
        break
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      lassign $segment layer x0 y0 x1 y1
      if {$x1 > $notch_x0 && $y1 > $notch_y0} {
        fail "net [$net getName] is routed in the notch"
        incr wired
        break
      }
    }
  }
}
if {$inside == 0 && $wired == 0} {
  pass "notch free of cells and wires"
} else {
  fail "$inside cells and $wired nets in the notch"
}

#==============================================================================
# Utilization over the L
#==============================================================================
# Fillers of a routed database are not cells. The spare clusters are cells
# and count toward the utilization.
set cell_area 0.0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / [l_core_area]}]
set message [format "utilization over the L %.1f %% (cells %.1f um2, macros %.1f um2, L %.1f um2)" \
  $placed_utilization $cell_area $macro_area [l_core_area]]
if {$placed_utilization > $max_utilization} {
  fail $message
} else {
  pass $message
}
puts [format "      %d spare cells of %.1f um2 among the cells" $spare_count $spare_area]

# The placed database comes before the spare stage
if {$spare_count == 0 && [string match 6_final* [file tail $database]]} {
  fail "no spare cell in the final layout"
}

#==============================================================================
# Macros
#==============================================================================
set macros [instances_of_master $macro_master]
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] $macro_master instances, expected $macro_count"
}
set bad 0
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni $allowed_orients} {
    fail "[$inst getName] is $orient"
    incr bad
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "[$inst getName] is not fixed"
    incr bad
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$inst getName] leaves the die"
    incr bad
  }
}
if {$bad == 0} {
  pass "[llength $macros] macros in R0 or MY, fixed, inside the die"
}

#==============================================================================
# Pins
#==============================================================================
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}

# Each group names its ports and the stretch of edge that it must touch
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set groups [list \
  "south edge, middle"   {rt_* core_clk clk_align core_rst_n} south [list 0.0 [expr {0.2 * $die_x1}] [expr {0.8 * $die_x1}]] \
  "notch west side"      {atb_* clk_phase*}                   east  [list $notch_x $notch_y $die_y1] \
  "notch south side"     {ts_value*}                          north [list $notch_y $notch_x $die_x1] \
  "west edge"            {ahb_* hclk}                         west  [list 0.0 [expr {0.25 * $die_y1}] $die_y1] \
  "west edge, south end" {scan_*}                             west  [list 0.0 0.0 [expr {0.3 * $die_y1}]]]

set grouped {}
foreach {label patterns facing stretch} $groups {
  lassign $stretch edge from to
  set ports [ports_matching $patterns]
  set misplaced 0
  foreach name $ports {
    lappend grouped $name
    set bterm [$block findBTerm $name]
    set box [pin_box $bterm]
    if {$box eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      fail "$name is not placed"
      incr misplaced
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {![signal_layer_ok $layer]} {
      fail "$name is on $layer"
      incr misplaced
    }
    set x0 [microns [$box xMin]]; set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]; set y1 [microns [$box yMax]]
    switch $facing {
      west  { set gap [expr {$x0 - $edge}]; set along_0 $y0; set along_1 $y1 }
      east  { set gap [expr {$edge - $x1}]; set along_0 $y0; set along_1 $y1 }
      south { set gap [expr {$y0 - $edge}]; set along_0 $x0; set along_1 $x1 }
      north { set gap [expr {$edge - $y1}]; set along_0 $x0; set along_1 $x1 }
    }
    if {$gap < -1e-6 || $gap > $edge_tolerance || $along_0 < $from - 1e-6 || $along_1 > $to + 1e-6} {
      fail [format "%s at (%.3f %.3f) is off the %s" $name $x0 $y0 $label]
      incr misplaced
    }
  }
  if {[llength $ports] == 0} {
    fail "no port for the $label"
  } elseif {$misplaced == 0} {
    pass "[llength $ports] pins on the $label"
  }
}
foreach name [ports_matching *] {
  if {$name ni $grouped} {
    fail "$name belongs to no pin group"
  }
}

#==============================================================================
# Routing layers
#==============================================================================
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach segment [wire_segments $wire] {
    if {![signal_layer_ok [lindex $segment 0]]} {
      incr high_wires
      break
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0 && $max_layer > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
  fail "the database routes signals up to level $max_layer"
}
if {$high_wires > 0} {
  fail "$high_wires signal nets are routed above $top_signal_layer"
} else {
  pass "signal wires and pins on M1 to $top_signal_layer"
}

#==============================================================================
# Scan chains
#==============================================================================
# A spare flip-flop whose clock pin a change has taken off its tie is a
# register of the change and belongs on a chain
set scan_flops {}
set spare_flops 0
set spares_in_use 0
set stitched 0
foreach inst [$block getInsts] {
  set spare_tied 0
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set spare_tied [expr {$clock_net ne "NULL" && [regexp {^spare_r\d+c\d+_lo$} [$clock_net getName]]}]
    incr spares_in_use [expr {!$spare_tied}]
  }
  if {[string match spare_* [$inst getName]] && ($spare_tied || ![string match SDFH* [[$inst getMaster] getName]])} {
    incr spare_flops [string match SDFH* [[$inst getMaster] getName]]
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      set stitched 1
    }
  } elseif {[string match DFF* [[$inst getMaster] getName]] && ![is_sync_flop [$inst getName]]} {
    fail "[$inst getName] is a plain flip-flop"
  }
}

if {!$stitched} {
  puts "note: scan chains are not stitched yet"
} else {
  # Chains as wired, through any buffers that repair put in
  set on_chain [dict create]
  set lengths_by_tree [dict create]
  set wired [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set trace [trace_chain $chain]
    if {[lindex $trace 0] eq "error"} {
      fail [lindex $trace 1]
      continue
    }
    lassign $trace kind flops inversions
    set roots [dict create]
    set names {}
    foreach inst $flops {
      if {[dict exists $on_chain [$inst getName]]} {
        fail "[$inst getName] is on two chains"
      }
      dict set on_chain [$inst getName] $chain
      dict set roots [clock_of_root [clock_root [$inst findITerm CLK]]] 1
      lappend names [netlist_name [$inst getName]]
    }
    set trees [dict keys $roots]
    if {[llength $trees] != 1} {
      fail "chain $chain mixes clock trees: $trees"
      continue
    }
    set tree [lindex $trees 0]
    if {($chain == $hclk_chain) != ($tree eq $hclk_root)} {
      fail "chain $chain is on the $tree tree"
    }
    dict lappend lengths_by_tree $tree [llength $flops]
    dict set wired $chain [list $names [expr {$inversions % 2}]]
  }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flip-flops are on no chain"
  } else {
    pass "[llength $scan_flops] scan flip-flops on $chain_count chains ($spares_in_use spare in use),\
          $spare_flops spare flip-flops off them"
  }
  dict for {tree lengths} $lengths_by_tree {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
      fail "chains of $tree are unbalanced: $lengths"
    } else {
      pass "tree $tree: chains of [join $lengths {, }] flip-flops"
    }
  }

  # Recorded order, every line parsed
  set order_file $chain_dir/scan_order.tsv
  set summary_file $chain_dir/scan_chains.tsv
  foreach file [list $order_file $summary_file] {
    if {![file exists $file]} {
      flow_fail "$file is missing"
    }
  }
  set handle [open $order_file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] ne "chain\tposition\tinstance"} {
    fail "$order_file: header is not chain, position, instance"
  }
  set recorded [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {![regexp {^(\d+)\t(\d+)\t(\S+)$} $line -> chain position name]} {
      fail "$order_file:$number: unparsed line"
      continue
    }
    dict lappend recorded $chain $name
    if {[llength [dict get $recorded $chain]] != $position + 1} {
      fail "$order_file:$number: position $position out of order"
    }
  }
  set same 1
  dict for {chain entry} $wired {
    if {![dict exists $recorded $chain] || [dict get $recorded $chain] ne [lindex $entry 0]} {
      fail "$order_file: chain $chain differs from the wiring"
      set same 0
    }
  }
  if {$same && [dict size $recorded] == [dict size $wired]} {
    pass "$order_file matches the wired chains"
  }

  set handle [open $summary_file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] ne "chain\tclock\tlength\tparity\tscan_in\tscan_out"} {
    fail "$summary_file: header is not chain, clock, length, parity, scan_in, scan_out"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {![regexp {^(\d+)\t(\S+)\t(\d+)\t([01])\tscan_in\[(\d+)\]\tscan_out\[(\d+)\]$} $line \
            -> chain clock length parity input output]} {
      fail "$summary_file:$number: unparsed line"
      continue
    }
    if {$input != $chain || $output != $chain || ![dict exists $wired $chain]
        || [llength [lindex [dict get $wired $chain] 0]] != $length
        || [lindex [dict get $wired $chain] 1] != $parity} {
      fail "$summary_file:$number: chain $chain does not match the wiring"
    }
  }
  if {$number - 1 != $chain_count} {
    fail "$summary_file lists [expr {$number - 1}] chains"
  } else {
    pass "$summary_file: lengths and parities match the wiring"
  }
}

#==============================================================================
# Verdict
#==============================================================================
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
