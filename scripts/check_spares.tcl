#==============================================================================
# check_spares.tcl : spare cell clusters of a routed block
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]
source flow/scan.tcl

set failures 0
proc fail {message} {
  if {$::failures < 20} {
    puts "FAIL: $message"
  } elseif {$::failures == 20} {
    puts "FAIL: further failures counted, not shown"
  }
  incr ::failures
}

# A file that cannot be read or parsed ends the check at once
proc stop {message} {
  puts "FAIL: $message"
  puts "spare_check: FAIL: $message"
  exit 1
}

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------
set database [flow_env FLOW_CHECK_DB    $build_dir/6_final.odb]
set table    [flow_env FLOW_SPARE_TABLE $build_dir/spares.tsv]
set edits    [flow_env FLOW_SPARE_EDITS ""]
foreach file [list $database $table] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$database holds no block"
}
puts "Checking spares of $database against $table"

# Clusters that the flow placed, one row a region
set handle [open $table]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne "region\tx_um\ty_um\tcells\tregisters\tfarthest_um"} {
  stop "$table: header is not region, x_um, y_um, cells, registers, farthest_um"
}
set cluster_size 0
foreach {kind master count} $spare_cells {
  incr cluster_size $count
}
set listed {}
set regions {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {![regexp {^(r\d+c\d+)\t(-|[0-9.]+)\t(-|[0-9.]+)\t(\d+)\t(\d+)\t([0-9.]+)$} $line \
          -> region x y cells region_registers farthest]} {
    stop "$table:$number: unparsed line"
  }
  if {$region in $listed} {
    stop "$table:$number: $region listed twice"
  }
  lappend listed $region
  if {$cells == 0} {
    continue
  }
  if {$cells != $cluster_size} {
    fail "$table:$number: $region lists $cells cells, a cluster has $cluster_size"
  }
  lappend regions $region
}
if {[llength $regions] == 0} {
  stop "$table lists no cluster"
}

#------------------------------------------------------------------------------
# Cells of the layout
#------------------------------------------------------------------------------
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set spares [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict set spares $name $inst
  } elseif {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend registers [list $name {*}[center_of $inst]]
  }
}
if {[dict size $spares] == 0} {
  fail "no spare cell in the layout"
}
if {[llength $registers] == 0} {
  stop "no register in the layout"
}

# Terminals on a net other than the given one, as names
proc others_on {net iterm} {
  set names {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend names "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend names "port [$bterm getName]"
  }
  return $names
}

#==============================================================================
# Clusters
#==============================================================================
set expected [dict create]
set centers [dict create]
set rows [dict create]
set in_use {}
set unused [dict create]
foreach region $regions {
  set found 0
  set missing {}
  set inputs 0
  set tied 0
  set outputs 0
  set unloaded 0
  set sum_x 0.0
  set sum_y 0.0
  foreach level {lo hi} {
    set tie_net($level) [$block findNet "spare_${region}_$level"]
    if {$tie_net($level) eq "NULL"} {
      fail "$region: no tie net spare_${region}_$level"
    } elseif {![$tie_net($level) isDoNotTouch]} {
      fail "$region: spare_${region}_$level is not dont_touch"
    }
  }

  foreach {kind master count} $spare_cells {
    set level [expr {$kind in {nor oai22} ? "hi" : "lo"}]
    for {set index 0} {$index < $count} {incr index} {
      set name "spare_${region}_$kind$index"
      dict set expected $name 1
      if {![dict exists $spares $name]} {
        lappend missing [string range $name [string length spare_${region}_] end]
        continue
      }
      set inst [dict get $spares $name]
      set master_name [[$inst getMaster] getName]
      if {$master_name ne "${master}_$spare_flavor"} {
        fail "$region: $name is $master_name, expected ${master}_$spare_flavor"
        continue
      }
      incr found
      lassign [center_of $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]

      # Status and dont_touch
      if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is [$inst getPlacementStatus], not FIRM"
      }
      if {$kind eq "sdfh" && [$inst isDoNotTouch]} {
        fail "$name is a flip-flop with dont_touch"
      } elseif {$kind ne "sdfh" && ![$inst isDoNotTouch]} {
        fail "$name has no dont_touch"
      }

      # Pins, and whether a change uses the cell
      set connections {}
      set used 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set input [expr {[$mterm getIoType] eq "INPUT"}]
        set loads [expr {$input || $net eq "NULL" ? {} : [others_on $net $iterm]}]
        lappend connections [list [$mterm getName] $input $net_name $loads]
        if {$kind in {tielo tiehi}} {
          continue
        }
        if {$input && $net_name ni [list "" spare_${region}_lo spare_${region}_hi]} {
          set used 1
        } elseif {!$input && [llength $loads] > 0} {
          set used 1
        }
      }

      # A used cell is checked with the others in use further down
      foreach connection $connections {
        lassign $connection pin_name input net_name loads
        set pin "$name/$pin_name"
        if {$input} {
          incr inputs
          if {$net_name eq ""} {
            fail "$pin is unconnected"
          } elseif {$net_name eq "spare_${region}_$level"} {
            incr tied
          } elseif {!$used} {
            fail "$pin is on $net_name, expected spare_${region}_$level"
          }
        } elseif {$kind in {tielo tiehi}} {
          set own [string range $kind 3 end]
          if {$net_name ne "spare_${region}_$own"} {
            fail "$pin drives '$net_name', expected spare_${region}_$own"
          }
        } else {
          incr outputs
          if {[llength $loads] == 0} {
            incr unloaded
          }
        }
      }
      if {$used} {
        lappend in_use [list $name $region $kind $inst $connections]
      } elseif {$kind ni {tielo tiehi}} {
        dict lappend unused $kind [list $region {*}[center_of $inst]]
      }
    }
  }

  if {[llength $missing] > 0} {
    fail "$region: [llength $missing] of $cluster_size cells missing ([join $missing {, }])"
  }

  # Tie nets, driven by their tie cell and loaded within the cluster
  foreach level {lo hi} {
    if {$tie_net($level) eq "NULL"} {
      continue
    }
    set tie "spare_${region}_tie${level}0"
    set drivers 0
    foreach iterm [$tie_net($level) getITerms] {
      set owner [[$iterm getInst] getName]
      set pin "$owner/[[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        incr drivers
        if {$owner ne $tie} {
          fail "spare_${region}_$level is driven by $pin"
        }
      } elseif {![string match spare_${region}_* $owner]} {
        fail "spare_${region}_$level loads $pin, outside the cluster"
      }
    }
    foreach bterm [$tie_net($level) getBTerms] {
      fail "spare_${region}_$level reaches port [$bterm getName]"
    }
    if {$drivers == 0} {
      fail "spare_${region}_$level has no driver"
    }
  }

  if {$found > 0} {
    dict set centers $region [list [expr {$sum_x / $found}] [expr {$sum_y / $found}]]
  }
  dict set rows $region [list $found $tied $inputs $unloaded $outputs]
}

# Spare cells of no listed cluster
dict for {name inst} $spares {
  if {![dict exists $expected $name]} {
    fail "$name ([[$inst getMaster] getName]) belongs to no cluster of $table"
  }
}

#==============================================================================
# Reach of the registers
#==============================================================================
set nearest_count [dict create]
set nearest_farthest [dict create]
set worst 0.0
set worst_name ""
set beyond 0
if {[dict size $centers] == 0} {
  stop "no cluster left to measure the registers against"
}
foreach region [dict keys $centers] {
  dict set nearest_count $region 0
  dict set nearest_farthest $region 0.0
}
foreach register $registers {
  lassign $register name x y
  set best 1e30
  dict for {region center} $centers {
    lassign $center cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set best_region $region
    }
  }
  dict incr nearest_count $best_region
  if {$best > [dict get $nearest_farthest $best_region]} {
    dict set nearest_farthest $best_region $best
  }
  if {$best > $worst} {
    set worst $best
    set worst_name $name
  }
  if {$best > $spare_limit} {
    fail [format "%s lies %.2f um from the nearest cluster (%s), over %.1f um" $name $best $best_region $spare_limit]
    incr beyond
  }
}

#==============================================================================
# Table
#==============================================================================
puts ""
puts [format "%-8s %7s %9s %9s %9s %10s" region cells inputs outputs registers "farthest"]
set totals {0 0 0 0 0}
foreach region [natural_sort $regions] {
  lassign [dict get $rows $region] found tied inputs unloaded outputs
  if {[dict exists $centers $region]} {
    set registers_here [dict get $nearest_count $region]
    set farthest [format %.2f [dict get $nearest_farthest $region]]
  } else {
    lassign {0 -} registers_here farthest
  }
  puts [format "%-8s %7s %9s %9s %9d %10s" $region "$found/$cluster_size" "$tied/$inputs" \
          "$unloaded/$outputs" $registers_here $farthest]
  set totals [lmap total $totals value [list $found $tied $inputs $unloaded $outputs] {expr {$total + $value}}]
}
lassign $totals found tied inputs unloaded outputs
set cells_expected [expr {[llength $regions] * $cluster_size}]
puts [format "%-8s %7s %9s %9s %9d" total "$found/$cells_expected" "$tied/$inputs" "$unloaded/$outputs" \
        [llength $registers]]
puts [format "Worst register distance %.2f um (%s), limit %.1f um, %d beyond" \
        $worst $worst_name $spare_limit $beyond]
puts ""

#==============================================================================
# Spares in use
#==============================================================================
# Level of an input that fixes the output of its gate
set controlling {nand lo nor hi aoi22 lo oai22 hi}

proc plural {count word} {
  return [expr {$count == 1 ? $word : "${word}s"}]
}

proc input_state {region net_name} {
  if {$net_name eq ""} {
    return open
  } elseif {$net_name eq "spare_${region}_lo"} {
    return lo
  } elseif {$net_name eq "spare_${region}_hi"} {
    return hi
  }
  return signal
}

# Input port at the root of a clock net, walking back through buffers,
# inverters and clock gates; empty where a tie or logic drives it
proc clock_source {net} {
  for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$net getSigType] eq "CLOCK" ? [$bterm getName] : ""}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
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
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Nets of the scan_en buffer tree
proc scan_enable_nets {} {
  set found [dict create]
  set port [[ord::get_db_block] findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return $found
  }
  set queue [list [$port getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# Spares in use must be those of the change's edit list, and none without one
set listed {}
if {$edits ne ""} {
  if {![file readable $edits]} {
    fail "cannot read the edit list $edits"
  } else {
    set file [open $edits]
    while {[gets $file line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        register { lappend listed [lindex $fields 1] }
        gate     { lappend listed [lindex $fields 2] }
      }
    }
    close $file
    if {![llength $listed]} {
      fail "the edit list $edits names no spare"
    }
  }
}
foreach item $in_use {
  if {[lindex $item 0] ni $listed} {
    fail "[lindex $item 0] is in use but [expr {$edits eq "" ? "no edit list is given" : "not in $edits"}]"
  }
}
foreach name $listed {
  if {[lsearch -index 0 -exact $in_use $name] < 0} {
    fail "$name is in $edits but not in use"
  }
}

set used_regions {}
foreach item $in_use {
  lappend used_regions [lindex $item 1]
}
set used_regions [lsort -unique $used_regions]
if {[llength $in_use] == 0} {
  puts "Spares in use: none"
} else {
  puts "Spares in use: [llength $in_use] [plural [llength $in_use] cell] in\
        [llength $used_regions] [plural [llength $used_regions] cluster] ([join $used_regions {, }])"
  puts [format "%-22s %-7s %-6s %s" cell region kind connections]
}

# Chains, traced only when a spare flip-flop is in use
set chain_of [dict create]
set chain_flops [dict create]
if {[lsearch -index 2 $in_use sdfh] >= 0} {
  for {set chain 0} {$chain <= $hclk_chain} {incr chain} {
    set trace [trace_chain $chain]
    if {[lindex $trace 0] eq "error"} {
      fail "scan chain $chain: [lindex $trace 1]"
      continue
    }
    set flops [lindex $trace 1]
    dict set chain_flops $chain $flops
    set position 0
    foreach flop $flops {
      dict set chain_of [$flop getName] [list $chain $position [llength $flops]]
      incr position
    }
  }
}
set enable_nets [scan_enable_nets]

set notes {}
foreach item $in_use {
  lassign $item name region kind inst connections
  set text {}
  set state [dict create]
  set net_of [dict create]
  foreach connection $connections {
    lassign $connection pin_name input net_name loads
    dict set net_of $pin_name $net_name
    if {$input} {
      dict set state $pin_name [input_state $region $net_name]
      set where [expr {[dict get $state $pin_name] in {lo hi} ? " (tied)" : ""}]
      lappend text "$pin_name [expr {$net_name eq "" ? "open" : $net_name}]$where"
    } elseif {[llength $loads] == 0} {
      lappend text "$pin_name [expr {$net_name eq "" ? "open" : $net_name}] (no load)"
      lappend notes "$name/$pin_name drives nothing"
    } else {
      lappend text "$pin_name $net_name ([llength $loads] [plural [llength $loads] load])"
    }
  }
  puts [format "%-22s %-7s %-6s %s" $name $region $kind [join $text {, }]]

  set signals [llength [lsearch -all [dict values $state] signal]]
  if {$signals == 0 && $kind ni {sdfh icg}} {
    lappend notes "$name has no input on a signal, so its output is constant"
  }

  # Inputs left at the controlling level
  switch -- $kind {
    nand - nor {
      set level [dict get $controlling $kind]
      dict for {pin_name value} $state {
        if {$value eq $level} {
          fail "$name/$pin_name is left on spare_${region}_$level, which holds the [string toupper $kind]2 output"
        }
      }
    }
    aoi22 - oai22 {
      set level [dict get $controlling $kind]
      foreach pair {{A1 A2} {B1 B2}} {
        lassign $pair first second
        set pair_state [list [dict get $state $first] [dict get $state $second]]
        if {$pair_state in [list {signal signal} [list $level $level]]} {
          continue
        }
        if {$pair_state eq [list signal $level]} {
          fail "$name/$second is left on spare_${region}_$level beside $first in use, which holds the pair"
        } elseif {$pair_state eq [list $level signal]} {
          fail "$name/$first is left on spare_${region}_$level beside $second in use, which holds the pair"
        } else {
          fail "$name pair $first/$second is [join $pair_state /], neither both in use nor both tied [expr {$level eq "lo" ? "low" : "high"}]"
        }
      }
    }
    xor {
      dict for {pin_name value} $state {
        if {$value in {lo hi}} {
          lappend notes "$name/$pin_name is left on spare_${region}_$value, so the XOR2 [expr {$value eq "lo" ? "passes" : "inverts"}] the other input"
        }
      }
    }
    sdfh - icg {
      # Clock, scan enable and chain of a new register or clock gate
      set clock_net [$block findNet [dict get $net_of CLK]]
      set source [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
      if {$source eq ""} {
        fail "$name/CLK is on '[dict get $net_of CLK]', not a clock net"
      }
      if {![dict exists $enable_nets [dict get $net_of SE]]} {
        fail "$name/SE is on '[dict get $net_of SE]', not a net of the scan_en tree"
      }
      if {$kind eq "icg" && [dict get $state ENA] eq "lo"} {
        fail "$name/ENA is left on spare_${region}_lo, which holds the gate closed"
      }
      if {$kind eq "icg"} {
        continue
      }
      if {[dict get $state D] in {lo hi}} {
        lappend notes "$name/D is left on [dict get $net_of D]"
      }
      if {![dict exists $chain_of [$inst getName]]} {
        fail "$name/SI is on '[dict get $net_of SI]', on no chain from a scan input to its scan output"
        continue
      }
      lassign [dict get $chain_of [$inst getName]] chain position length
      set flops [dict get $chain_flops $chain]
      set neighbour [lindex $flops [expr {$position > 0 ? $position - 1 : $position + 1}]]
      set neighbour_source ""
      if {$neighbour ne ""} {
        set neighbour_source [clock_source [[$neighbour findITerm CLK] getNet]]
      }
      lappend notes "$name is flip-flop [expr {$position + 1}] of $length on chain $chain, clock from $source"
      if {$source ne "" && $neighbour ne "" && $source ne $neighbour_source} {
        fail "$name is clocked from $source, its chain neighbour [$neighbour getName] from $neighbour_source"
      }
    }
  }
}
foreach note $notes {
  puts "Note: $note"
}
puts ""

#==============================================================================
# Reach of the spares left
#==============================================================================
# For each kind, the farthest register from the nearest unused cell of that
# kind, new registers made from spares included
set reach_registers $registers
foreach item $in_use {
  lassign $item name region kind inst
  if {$kind eq "sdfh"} {
    lappend reach_registers [list $name {*}[center_of $inst]]
  }
}

proc farthest_from {registers points} {
  set worst -1.0
  set worst_name ""
  foreach register $registers {
    lassign $register name x y
    set best 1e30
    foreach {px py} $points {
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_name $name
    }
  }
  return [list $worst $worst_name]
}

puts "Reach of the unused spares, [llength $reach_registers] registers"
puts [format "%-6s %9s %9s  %s" kind unused farthest register]
set open_regions {}
foreach {kind master count} $spare_cells {
  if {$kind in {tielo tiehi}} {
    continue
  }
  set points {}
  if {[dict exists $unused $kind]} {
    foreach cell [dict get $unused $kind] {
      lassign $cell region x y
      lappend points $x $y
      lappend open_regions $region
    }
  }
  set left [expr {[llength $points] / 2}]
  set total [expr {[llength $regions] * $count}]
  if {$left == 0} {
    puts [format "%-6s %9s %9s" $kind 0/$total -]
    continue
  }
  lassign [farthest_from $reach_registers $points] distance register
  puts [format "%-6s %9s %9.2f  %s" $kind $left/$total $distance $register]
}

# Clusters with any unused cell, measured from their centres
set open_centers {}
foreach region [lsort -unique $open_regions] {
  if {[dict exists $centers $region]} {
    lappend open_centers {*}[dict get $centers $region]
  }
}
set far {}
foreach register $reach_registers {
  lassign [farthest_from [list $register] $open_centers] distance
  if {$distance > $spare_limit} {
    lappend far [format "%s %.2f um" [lindex $register 0] $distance]
  }
}
puts [format "Registers beyond %.1f um of every cluster with unused cells (%d clusters): %d" \
        $spare_limit [expr {[llength $open_centers] / 2}] [llength $far]]
foreach line [lrange $far 0 9] {
  puts "  $line"
}
puts ""

#==============================================================================
# Verdict
#==============================================================================
set summary [format "%d clusters listed, %d of %d cells, %d registers, worst distance %.2f um" \
               [llength $regions] $found $cells_expected [llength $registers] $worst]
if {$failures > 0} {
  puts "spare_check: FAIL: [expr {$failures == 1 ? "1 failure" : "$failures failures"}], $summary"
  exit 1
}
puts "spare_check: PASS: $summary"
exit 0
