#==============================================================================
# check_floorplan_rect.tcl : floorplan and scan targets of a rectangular block
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te_lite/setup.tcl]
source flow/scan.tcl

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------
set utilization_band {60.0 62.0}
set die_aspect       1.5
set top_signal_layer M7
set west_orient      MY
set east_orient      R0
set bank_grid        {2 2}
set channel_width    8.0
set chain_count      8
set first_stage      *.stage1_q*
set edge_tolerance   0.5
set step_tolerance   0.001

# Pin groups: label, ports, side, layer, stretch along the side as shares
set pin_groups {
  "south edge"            {rt_* core_clk clk_align core_rst_n} south M5 {0.0  1.0}
  "east edge"             {atb_* clk_phase*}                   east  M4 {0.25 1.0}
  "east edge, south end"  {ts_value*}                          east  M4 {0.0  0.3}
  "west edge"             {ahb_* hclk}                         west  M4 {0.25 1.0}
  "west edge, south end"  {scan_*}                             west  M4 {0.0  0.3}
}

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

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
}

#------------------------------------------------------------------------------
# Database
#------------------------------------------------------------------------------
set database [flow_env FLOW_CHECK_DB $build_dir/4_cts.odb]
set chain_dir [file dirname $database]
if {![file exists $database]} {
  flow_fail "$database is missing"
}
if {[catch {read_db $database} message]} {
  flow_fail "cannot read $database: $message"
}

# The SDC names the generated clocks whose gates root trees of their own
read_timing_libraries slow
read_sdc $sdc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
puts "Checking $database ([format %.2f $die_width] x [format %.2f $die_height] um)"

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
lassign $utilization_band least_utilization most_utilization
if {$utilization < $least_utilization || $utilization > $most_utilization} {
  fail "outline sized for $utilization %, outside $least_utilization to $most_utilization %"
} else {
  pass "outline sized for $utilization % utilization"
}
foreach name {notch_width notch_height notch_pin_gap} {
  if {[info exists $name]} {
    fail "flow setting $name belongs to an outline with a notch"
  }
}
lassign [split $signal_layers -] low high
if {![signal_layer_ok $low] || ![signal_layer_ok $high]} {
  fail "flow signal layers $signal_layers leave M1 to $top_signal_layer"
} else {
  pass "flow signal layers $signal_layers"
}
if {$sync_chains + 1 != $chain_count || $hclk_chain != $chain_count - 1} {
  fail "flow chains: $sync_chains synchronous and hclk chain $hclk_chain, expected 7 and 7"
}
if {$macro_orients ne [list $west_orient $east_orient]} {
  fail "flow macro orientations $macro_orients, expected $west_orient west and $east_orient east"
}
if {abs($pin_channel - $channel_width) > $step_tolerance || $bank_arrangement ne "block"} {
  fail "flow banks: $bank_arrangement with a $pin_channel um channel, expected block with $channel_width um"
}

#==============================================================================
# Outline
#==============================================================================
# A width fixed at the first full pass must be the die's
if {[info exists frozen_width]} {
  if {abs($die_width - $frozen_width) > $step_tolerance} {
    fail [format "die is %.3f um wide, the flow fixes %.3f um" $die_width $frozen_width]
  } else {
    pass [format "die width %.3f um as fixed in the flow" $die_width]
  }
}
if {abs($die_width / $die_height - $die_aspect) > 0.01} {
  fail [format "die is %.3f:1, expected 3:2" [expr {$die_width / $die_height}]]
} else {
  pass [format "die aspect 3:2 (%.4f)" [expr {$die_width / $die_height}]]
}

# Whole rows and sites: the width on the outline step, the height on two rows
set kit_site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set kit_site [$lib findSite $site]
  }
}
if {$kit_site eq "NULL"} {
  flow_fail "site $site is not in the libraries"
}
set row_height [microns [$kit_site getHeight]]
set width_steps  [expr {$die_width / $outline_step}]
set height_steps [expr {$die_height / (2 * $row_height)}]
if {abs($width_steps - round($width_steps)) > $step_tolerance
    || abs($height_steps - round($height_steps)) > $step_tolerance} {
  fail [format "die %.3f x %.3f um is off the %.2f um width step or the %.2f um height step" \
          $die_width $die_height $outline_step [expr {2 * $row_height}]]
} else {
  pass [format "die on the outline step: %d steps of %.2f um by %d of %.2f um" \
          [expr {round($width_steps)}] $outline_step [expr {round($height_steps)}] [expr {2 * $row_height}]]
}

set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set bad_margin 0
foreach margin $margins {
  if {abs([microns $margin] - $core_margin) > $step_tolerance} {
    set bad_margin 1
  }
}
if {$bad_margin} {
  fail "core margins [lmap margin $margins {microns $margin}] um, expected $core_margin um all round"
} else {
  pass "core [box_text $core], $core_margin um inside the die on every side"
}

#==============================================================================
# Keep-outs
#==============================================================================
# No notch: no routing obstruction and no hard placement blockage
set obstructions [llength [$block getObstructions]]
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
if {$obstructions > 0 || [llength $hard] > 0} {
  fail "$obstructions routing obstructions and [llength $hard] hard placement blockages, the rectangle has no notch"
} else {
  pass "no notch: no routing obstruction, no hard placement blockage"
}

# Rows over the whole core but for the macros with their halos
set row_area 0.0
set outside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set halo_um $macro_halo
set cut_area 0.0
foreach inst [instances_of_master $macro_master] {
  set box [$inst getBBox]
  set cut_area [expr {$cut_area + ([microns [$box dx]] + 2 * $halo_um) * ([microns [$box dy]] + 2 * $halo_um)}]
}
set open_area [expr {[core_area] - $cut_area}]
set message [format "rows cover %.1f um2, the core less the macros and halos %.1f um2" $row_area $open_area]
if {$outside > 0 || abs($row_area - $open_area) > 0.005 * [core_area]} {
  fail "$message, $outside rows leave the core"
} else {
  pass $message
}

#==============================================================================
# Utilization over the rectangle
#==============================================================================
# Fillers of a routed database are not cells. The spare clusters and the
# taps are cells and count toward the utilization.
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
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / [core_area]}]
set message [format "utilization over the rectangle %.2f %% (cells %.1f um2, macros %.1f um2, core %.1f um2), band %.1f to %.1f %%" \
  $placed_utilization $cell_area $macro_area [core_area] $least_utilization $most_utilization]
if {$placed_utilization < $least_utilization || $placed_utilization > $most_utilization} {
  fail $message
} else {
  pass $message
}
puts [format "      %d spare cells of %.1f um2 among the cells" $spare_count $spare_area]
if {$spare_count == 0 && [string match 6_final* [file tail $database]]} {
  fail "no spare cell in the final layout"
}

#==============================================================================
# Macros and banks
#==============================================================================
set macros [instances_of_master $macro_master]
if {[llength $macros] != $macro_count} {
  fail "[llength $macros] $macro_master instances, expected $macro_count"
}
set halo [dbu $macro_halo]
set banks [dict create]
set bad 0
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "$name is not fixed"
    incr bad
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
    incr bad
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    fail "$name names no bank"
    incr bad
    continue
  }
  set half ""
  foreach pattern $macro_halves side {west east} {
    if {[string match $pattern $name]} {
      set half $side
    }
  }
  if {$half eq ""} {
    fail "$name matches neither half $macro_halves"
    incr bad
    continue
  }
  if {[dict exists $banks $bank $half]} {
    fail "bank $bank has two macros of the $half half"
    incr bad
  }
  dict set banks $bank $half $inst
}
if {$bad == 0} {
  pass "[llength $macros] macros fixed inside the core"
}

# Each bank: bytes 0 to 7 west in MY, bytes 8 to 15 east in R0, level, the
# pin channel between them
set bank_boxes {}
set channels {}
set bad 0
dict for {bank halves} $banks {
  if {![dict exists $halves west] || ![dict exists $halves east]} {
    fail "bank $bank lacks a macro"
    incr bad
    continue
  }
  set west [dict get $halves west]
  set east [dict get $halves east]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$west getOrient] ne $west_orient || [$east getOrient] ne $east_orient} {
    fail "bank $bank: west [$west getOrient], east [$east getOrient], expected $west_orient and $east_orient"
    incr bad
  }
  if {[$west_box xMax] > [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
    fail "bank $bank: bytes 0 to 7 at [box_text $west_box] do not stand level west of bytes 8 to 15 at [box_text $east_box]"
    incr bad
    continue
  }
  set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {abs($gap - $channel_width) > 0.06} {
    fail [format "bank %s: pin channel %.3f um, expected %.1f um" $bank $gap $channel_width]
    incr bad
  }
  lappend bank_boxes [list $bank [$west_box xMin] [$west_box yMin] [$east_box xMax] [$east_box yMax]]
  lappend channels [list [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
                         [expr {[$east_box xMin] - $halo}] [$west_box yMax]]
}
if {$bad == 0 && [dict size $banks] == $macro_count / 2} {
  pass "[dict size $banks] banks, bytes 0 to 7 in $west_orient west and 8 to 15 in $east_orient east of an $channel_width um pin channel"
} elseif {$bad == 0} {
  fail "[dict size $banks] banks, expected [expr {$macro_count / 2}]"
}

# Two rows of two in the northeast: the top row under the core's north edge,
# the east column an ATB channel from its east edge
if {[llength $bank_boxes] > 0} {
  set columns [lsort -unique -integer [lmap box $bank_boxes {lindex $box 1}]]
  set rows    [lsort -unique -integer [lmap box $bank_boxes {lindex $box 2}]]
  set fifo_x0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]]
  set fifo_y0 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 2}]]
  set fifo_x1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]
  set fifo_y1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 4}]]
  set east_room  [microns [expr {[$core xMax] - $fifo_x1}]]
  set north_room [microns [expr {[$core yMax] - $fifo_y1}]]
  set middle_x   [expr {([$core xMin] + [$core xMax]) / 2}]
  set arrangement [format "%d rows of %d, FIFO (%.3f %.3f) (%.3f %.3f), %.2f um from the east edge, %.2f um from the north" \
    [llength $rows] [llength $columns] [microns $fifo_x0] [microns $fifo_y0] [microns $fifo_x1] [microns $fifo_y1] \
    $east_room $north_room]
  if {[list [llength $rows] [llength $columns]] ne $bank_grid || $fifo_x0 < $middle_x
      || $north_room > $edge_tolerance || $east_room > $atb_channel + $edge_tolerance} {
    fail "banks: $arrangement"
  } else {
    pass "banks: $arrangement"
  }
}

# Soft blockage over each pin channel, inside the macro halos
set matched 0
foreach channel $channels {
  set found 0
  foreach box $soft {
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $channel} {
      set found 1
    }
  }
  incr matched $found
}
if {$matched != [llength $channels] || [llength $soft] != [llength $channels]} {
  fail "[llength $soft] soft blockages, [llength $channels] pin channels, $matched matched"
} else {
  pass "soft blockage over each of the [llength $channels] pin channels"
}

# No standard cell in a macro or its halo
set inside 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      if {$inside < 5} {
        fail "[$inst getName] lies within the halo of [$macro getName]"
      }
      incr inside
    }
  }
}
if {$inside == 0} {
  pass "no cell within $macro_halo um of a macro"
} else {
  fail "$inside cells within $macro_halo um of a macro"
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

set grouped {}
foreach {label patterns facing layer stretch} $pin_groups {
  lassign $stretch share_from share_to
  switch $facing {
    west  { set edge 0.0;         set length $die_height }
    east  { set edge $die_width;  set length $die_height }
    south { set edge 0.0;         set length $die_width }
    north { set edge $die_height; set length $die_width }
  }
  set from [expr {$share_from * $length}]
  set to   [expr {$share_to * $length}]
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
    set pin_layer [[$box getTechLayer] getName]
    set x0 [microns [$box xMin]]; set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]; set y1 [microns [$box yMax]]
    switch $facing {
      west  { set gap [expr {$x0 - $edge}]; set along_0 $y0; set along_1 $y1 }
      east  { set gap [expr {$edge - $x1}]; set along_0 $y0; set along_1 $y1 }
      south { set gap [expr {$y0 - $edge}]; set along_0 $x0; set along_1 $x1 }
      north { set gap [expr {$edge - $y1}]; set along_0 $x0; set along_1 $x1 }
    }
    if {$pin_layer ne $layer || $gap < -1e-6 || $gap > $edge_tolerance
        || $along_0 < $from - 1e-6 || $along_1 > $to + 1e-6} {
      fail [format "%s on %s at (%.3f %.3f) is off the %s on %s" $name $pin_layer $x0 $y0 $label $layer]
      incr misplaced
    }
  }
  if {[llength $ports] == 0} {
    fail "no port for the $label"
  } elseif {$misplaced == 0} {
    pass "[llength $ports] pins on the $label, $layer"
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
  pass "signal wires on M1 to $top_signal_layer"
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
set sync_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set spare_tied 0
  if {[string match spare_* $name] && [string match SDFH* $master_name]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set spare_tied [expr {$clock_net ne "NULL" && [regexp {^spare_r\d+c\d+_lo$} [$clock_net getName]]}]
    incr spares_in_use [expr {!$spare_tied}]
  }
  if {[is_sync_flop $name]} {
    incr sync_count
    if {[string match SDFH* $master_name]} {
      fail "synchronizer flip-flop $name is a scan flip-flop"
    }
  }
  if {[string match spare_* $name] && ($spare_tied || ![string match SDFH* $master_name])} {
    incr spare_flops [string match SDFH* $master_name]
  } elseif {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      set stitched 1
    }
  } elseif {[string match DFF* $master_name] && ![is_sync_flop $name]} {
    fail "$name is a plain flip-flop"
  }
}
if {$sync_count == 0} {
  fail "no synchronizer flip-flop matches $sync_flops"
} else {
  pass "$sync_count synchronizer flip-flops, plain and off the chains"
}

if {!$stitched} {
  fail "scan chains are not stitched"
} else {
  set on_chain [dict create]
  set lengths_by_tree [dict create]
  set tree_of_chain [dict create]
  set wired [dict create]
  set sync_ends 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set trace [trace_chain $chain]
    if {[lindex $trace 0] eq "error"} {
      fail [lindex $trace 1]
      continue
    }
    lassign $trace kind flops inversions
    if {[llength $flops] == 0} {
      fail "chain $chain holds no flip-flop"
      continue
    }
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
    set last [[lindex $flops end] getName]
    if {[string match $first_stage $last] || [is_sync_flop $last]} {
      fail "chain $chain ends on the synchronizer stage $last"
      incr sync_ends
    }
    set trees [dict keys $roots]
    if {[llength $trees] != 1} {
      fail "chain $chain mixes clock trees: $trees"
      continue
    }
    set tree [lindex $trees 0]
    dict set tree_of_chain $chain $tree
    dict lappend lengths_by_tree $tree [llength $flops]
    dict set wired $chain [list $names [expr {$inversions % 2}]]
  }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flip-flops are on no chain"
  } else {
    pass "[llength $scan_flops] scan flip-flops on $chain_count chains ($spares_in_use spare in use),\
          $spare_flops spare flip-flops off them"
  }

  # Chains by clock family: the synchronous clocks in order, each on chains
  # of its own, and hclk alone on the last
  set family_order {}
  set previous -1
  set ordered 1
  dict for {chain tree} $tree_of_chain {
    if {$chain == $hclk_chain} {
      if {$tree ne $hclk_root} {
        fail "chain $chain is on the $tree tree, expected $hclk_root alone"
      }
      continue
    }
    set index [lsearch $sync_clocks $tree]
    if {$index < 0} {
      fail "chain $chain is on the $tree tree, outside the family $sync_clocks"
      continue
    }
    if {$index < $previous} {
      set ordered 0
    }
    set previous $index
    lappend family_order "$chain $tree"
  }
  foreach clock $sync_clocks {
    if {![dict exists $lengths_by_tree $clock]} {
      fail "no chain on the $clock tree"
    }
  }
  if {!$ordered} {
    fail "chains do not follow the family order $sync_clocks: $family_order"
  } elseif {[dict size $tree_of_chain] == $chain_count} {
    pass "chains by clock family ([join $family_order {, }]), $hclk_root alone on chain $hclk_chain"
  }
  dict for {tree lengths} $lengths_by_tree {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
      fail "chains of $tree are unbalanced: $lengths"
    } else {
      pass "tree $tree: chains of [join $lengths {, }] flip-flops"
    }
  }
  if {$sync_ends == 0} {
    pass "no chain ends on a synchronizer stage"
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
        || [lindex [dict get $wired $chain] 1] != $parity
        || ![dict exists $tree_of_chain $chain] || [dict get $tree_of_chain $chain] ne $clock} {
      fail "$summary_file:$number: chain $chain does not match the wiring"
    }
  }
  if {$number - 1 != $chain_count} {
    fail "$summary_file lists [expr {$number - 1}] chains"
  } else {
    pass "$summary_file: clocks, lengths and parities match the wiring"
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
