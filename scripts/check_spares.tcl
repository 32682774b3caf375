#==============================================================================
# check_spares.tcl : spare cell clusters of a routed block
#==============================================================================
source flow/common.tcl
source flow/joigny_te/setup.tcl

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

      # Pins
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin "$name/[$mterm getName]"
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[$mterm getIoType] eq "INPUT"} {
          incr inputs
          if {$net_name eq ""} {
            fail "$pin is unconnected"
          } elseif {$net_name ne "spare_${region}_$level"} {
            fail "$pin is on $net_name, expected spare_${region}_$level"
          } else {
            incr tied
          }
        } elseif {$kind in {tielo tiehi}} {
          set own [string range $kind 3 end]
          if {$net_name ne "spare_${region}_$own"} {
            fail "$pin drives '$net_name', expected spare_${region}_$own"
          }
        } else {
          incr outputs
          set loads [expr {$net eq "NULL" ? {} : [others_on $net $iterm]}]
          if {[llength $loads] > 0} {
            fail "$pin has [llength $loads] loads, first [lindex $loads 0]"
          } else {
            incr unloaded
          }
        }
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
