#==============================================================================
# scan.tcl : scan flip-flop swap and chain stitching
#==============================================================================

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------

proc is_sync_flop {name} {
  foreach pattern $::sync_flops {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The scan twins have two more pins than the plain flops, so dbInst
# swapMaster refuses them. Each flop is made again under its own name, in
# place, with its nets, and its SE pin goes to scan_en.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port [$block findBTerm scan_en]
  set enable [$port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $port connect $enable
  }
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d+)_(ASAP7_75t_\w+)$} $master_name -> base flavor]} {
      continue
    }
    set name [$inst getName]
    if {[is_sync_flop $name]} {
      lappend kept $name
      continue
    }
    set twin [$db findMaster "[dict get $::scan_flop_map $base]_$flavor"]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }

  puts "Scan swap: $swapped flip-flops to scan twins, [llength $kept] synchronizer flip-flops kept"
  foreach name [natural_sort $kept] {
    puts "  kept off the chains: $name"
  }
  if {[llength $kept] == 0} {
    flow_fail "no synchronizer flip-flop matched $::sync_flops"
  }
  return $swapped
}

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# Walk back from a clock pin through buffers, inverters and clock gates to
# the pin or port that roots its tree. A clock gate that defines a generated
# clock roots a tree of its own.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master_name]} {
      set gated "[$inst getName]/GCLK"
      if {[clock_of_root $gated] ne $gated} {
        return $gated
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# Name a tree by the SDC clock defined at its root, where there is one.
proc clock_of_root {root} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $root} {
        return [get_name $clock]
      }
    }
  }
  return $root
}

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flip-flops along horizontal strips, west to east and back, so that
# consecutive flip-flops stand close together.
proc serpentine_order {insts} {
  set count [llength $insts]
  if {$count < 2} {
    return $insts
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [instance_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_min  [tcl::mathfunc::min {*}$ys]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - $y_min}]
  set strip  [expr {max(1.0, 2.0 * sqrt(max(1.0, double($x_span) * $y_span) / $count))}]

  set ranked {}
  foreach inst $insts x $xs y $ys {
    set band [expr {int(($y - $y_min) / $strip)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend ranked [list $inst $band $along]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $ranked]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

# Share chains among trees by the highest-average rule, so the longest chain
# is as short as the tree sizes allow. Every tree gets at least one chain.
proc share_chains {tree_sizes chains} {
  set shares [dict create]
  dict for {tree size} $tree_sizes {
    dict set shares $tree 1
  }
  set left [expr {$chains - [dict size $tree_sizes]}]
  if {$left < 0} {
    flow_fail "[dict size $tree_sizes] clock trees for $chains chains"
  }
  for {set i 0} {$i < $left} {incr i} {
    set best ""
    set best_length -1.0
    dict for {tree size} $tree_sizes {
      set length [expr {double($size) / [dict get $shares $tree]}]
      if {$length > $best_length} {
        set best $tree
        set best_length $length
      }
    }
    dict incr shares $best
  }
  return $shares
}

proc cut_into {items pieces} {
  set count [llength $items]
  set result {}
  set start 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set end [expr {($count * ($piece + 1)) / $pieces}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Remove what drove a net that has lost its last load, such as the tie cell
# and port buffer that held a scan output low.
proc remove_dead_driver {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        return
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] > 1} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] ? [lindex $inputs 0] : "NULL"}]
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc stitch_chain {chain flops} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }

  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $inst QN]
  }

  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # Flip-flops by tree
  set trees [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      flow_fail "no clock root for [$inst getName]"
    }
    dict lappend trees $root $inst
  }

  # Chains by tree, in the order of the family's clocks
  set sync_sizes [dict create]
  foreach clock $::sync_clocks {
    foreach root [dict keys $trees] {
      if {[clock_of_root $root] eq $clock} {
        dict set sync_sizes $root [llength [dict get $trees $root]]
      }
    }
  }
  if {[dict size $sync_sizes] + 1 != [dict size $trees]} {
    flow_fail "clock trees [dict keys $trees] do not match $::sync_clocks and $::hclk_root"
  }
  if {![dict exists $trees $::hclk_root]} {
    flow_fail "no scan flip-flop on the $::hclk_root tree"
  }
  set shares [share_chains $sync_sizes $::sync_chains]

  set chain 0
  dict for {root count} $shares {
    foreach flops [cut_into [serpentine_order [dict get $trees $root]] $count] {
      stitch_chain $chain $flops
      puts "Chain $chain: [llength $flops] flip-flops on [clock_of_root $root]"
      incr chain
    }
  }
  set flops [serpentine_order [dict get $trees $::hclk_root]]
  stitch_chain $::hclk_chain $flops
  puts "Chain $::hclk_chain: [llength $flops] flip-flops on $::hclk_root"
}

#------------------------------------------------------------------------------
# Tracing
#------------------------------------------------------------------------------

# Loads reached from a net through buffers and inverters: scan inputs as
# {instance inversions} and output ports as {port inversions}
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master_name]} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue [list $next $inversions] }
      } elseif {[regexp {^(INV|CKINV)} $master_name]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue [list $next [expr {$inversions + 1}]] }
      }
    }
  }
  return $found
}

# Follow one chain from its scan input to its scan output. Returns the
# flip-flops in shift order and the inversions between the two ports, or an
# error text.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return [list error "scan_in\[$chain\] drives nothing"]
  }
  set net [$input getNet]
  set flops {}
  set inversions 0
  set seen [dict create]
  while {1} {
    set loads [scan_loads $net]
    set flop_loads {}
    set port_loads {}
    foreach load $loads {
      if {[lindex $load 0] eq "flop"} {
        lappend flop_loads $load
      } else {
        lappend port_loads $load
      }
    }
    if {[llength $flop_loads] > 1} {
      return [list error "chain $chain forks after [llength $flops] flip-flops"]
    }
    if {[llength $flop_loads] == 1} {
      lassign [lindex $flop_loads 0] kind inst passed
      if {[dict exists $seen [$inst getName]]} {
        return [list error "chain $chain loops at [$inst getName]"]
      }
      dict set seen [$inst getName] 1
      lappend flops $inst
      incr inversions [expr {$passed + 1}]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        return [list error "chain $chain stops at [$inst getName]"]
      }
      continue
    }
    foreach load $port_loads {
      lassign $load kind name passed
      if {$name eq "scan_out\[$chain\]"} {
        return [list flops $flops [expr {$inversions + $passed}]]
      }
    }
    return [list error "chain $chain ends after [llength $flops] flip-flops without scan_out\[$chain\]"]
  }
}

# Names as the netlist spells them, without the database's escapes
proc netlist_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# Chain files for the shift simulation: one line a chain with its clock,
# length and inversion parity, and one line a flip-flop in shift order
proc write_scan_chains {summary_file order_file} {
  set summary [open $summary_file w]
  set order [open $order_file w]
  puts $summary "chain\tclock\tlength\tparity\tscan_in\tscan_out"
  puts $order "chain\tposition\tinstance"
  puts [format "%-6s %-10s %8s %7s" chain clock length parity]
  for {set chain 0} {$chain <= $::hclk_chain} {incr chain} {
    set trace [trace_chain $chain]
    if {[lindex $trace 0] eq "error"} {
      flow_fail [lindex $trace 1]
    }
    lassign $trace kind flops inversions
    set length [llength $flops]
    set parity [expr {$inversions % 2}]
    set clock [clock_of_root [clock_root [[lindex $flops 0] findITerm CLK]]]
    puts $summary "$chain\t$clock\t$length\t$parity\tscan_in\[$chain\]\tscan_out\[$chain\]"
    set position 0
    foreach inst $flops {
      puts $order "$chain\t$position\t[netlist_name [$inst getName]]"
      incr position
    }
    puts [format "%-6d %-10s %8d %7d" $chain $clock $length $parity]
  }
  close $summary
  close $order
}

#------------------------------------------------------------------------------
# Order by clock leaf
#------------------------------------------------------------------------------

# Buffers and inverters of scan hops that no longer exist are taken out with
# their nets, walking back from the given nets while a driver has no load
proc remove_unloaded_buffers {nets} {
  set removed 0
  set destroyed [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr removed
    if {$upstream ne "NULL"} {
      lappend nets $upstream
    }
  }
  return $removed
}

# Flip-flops of one chain in groups by the leaf net of the clock tree, the
# groups along a serpentine through their centres and each group walked from
# the flip-flop nearest the last one. Chain neighbours on one leaf see almost no skew, so a shift hop needs
# no hold delay.
proc leaf_order {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [instance_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set count [llength $centres]
  set xs [lmap item $centres {lindex $item 1}]
  set ys [lmap item $centres {lindex $item 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_min  [tcl::mathfunc::min {*}$ys]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - $y_min}]
  set strip  [expr {max(1.0, 2.0 * sqrt(max(1.0, double($x_span) * $y_span) / max(1, $count)))}]
  set ranked {}
  foreach item $centres {
    lassign $item leaf x y
    set band [expr {int(($y - $y_min) / $strip)}]
    lappend ranked [list $leaf $band [expr {$band % 2 ? -$x : $x}]]
  }
  set ordered {}
  set last ""
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $ranked]] {
    set members [dict get $groups [lindex $item 0]]
    if {$last eq ""} {
      set last [instance_center [lindex [serpentine_order $members] 0]]
    }
    foreach inst [nearest_path $members $last] {
      lappend ordered $inst
    }
    set last [instance_center [lindex $ordered end]]
  }
  return [list $ordered $count]
}

# Each next flip-flop the nearest of those left, from a start point
proc nearest_path {insts start} {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[instance_center $inst]]
  }
  lassign $start x y
  set path {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend path $inst
    set left [lreplace $left $best $best]
  }
  return $path
}

# Stitch a chain again in leaf order. The scan input's buffer keeps driving
# the first flip-flop, and the scan output's buffer moves to the new last.
# Only that buffer moves: a repair buffer between the old last flip-flop and
# it may also drive functional loads.
proc restitch_chain_by_leaf {chain} {
  set block [ord::get_db_block]
  set trace [trace_chain $chain]
  if {[lindex $trace 0] eq "error"} {
    flow_fail [lindex $trace 1]
  }
  set flops [lindex $trace 1]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![regexp {^BUF} [[$port_buffer getMaster] getName]]} {
    flow_fail "scan_out\[$chain\] has no port buffer"
  }
  set tail [$port_buffer findITerm A]
  set old_nets [list [$tail getNet]]

  lassign [leaf_order $flops] ordered leaves
  set net $head
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $head} {
      lappend old_nets [$si getNet]
    }
    $si disconnect
    $si connect $net
    set net [output_net $inst QN]
  }
  $tail disconnect
  $tail connect $net
  return [list $leaves [remove_unloaded_buffers $old_nets]]
}

proc restitch_scan_chains_by_leaf {} {
  for {set chain 0} {$chain <= $::hclk_chain} {incr chain} {
    lassign [restitch_chain_by_leaf $chain] leaves removed
    puts "Chain $chain stitched again over $leaves clock leaves, $removed buffers of old hops removed"
  }
}
