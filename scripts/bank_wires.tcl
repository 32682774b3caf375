#==============================================================================
# bank_wires.tcl : FIFO write and read wire lengths of a placement
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te_lite/setup.tcl]

set db_file [flow_env FLOW_DB $build_dir/3_place.odb]
read_db $db_file
set block [ord::get_db_block]

# Half perimeter of a net's pins, um
proc net_hpwl {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  return [microns [expr {($x1 - $x0) + ($y1 - $y0)}]]
}

# Write side: data, mask, row and enable pins; read side: data out pins.
# Clock pins and the read address, which fans out from one counter, are
# left out.
set totals [dict create write 0.0 read 0.0]
set counts [dict create write 0 read 0]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^w(data|mask|addr|en)_in} $pin]} {
      set side write
    } elseif {[regexp {^rdata_out} $pin]} {
      set side read
    } else {
      continue
    }
    dict set totals $side [expr {[dict get $totals $side] + [net_hpwl $net]}]
    dict incr counts $side
  }
}
if {$macros == 0 || [dict get $counts write] == 0 || [dict get $counts read] == 0} {
  flow_fail "no macro nets found in $db_file"
}
foreach side {write read} {
  puts [format "FIFO %-5s nets %5d  total %9.0f um  mean %6.1f um" $side [dict get $counts $side] \
          [dict get $totals $side] [expr {[dict get $totals $side] / [dict get $counts $side]}]]
}
puts [format "FIFO wires total %9.0f um" [expr {[dict get $totals write] + [dict get $totals read]}]]
