#==============================================================================
# slack_units.tcl : setup slack by unit, clock and endpoint kind
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]

set reports_dir [flow_env FLOW_REPORTS $build_dir/reports]
set layout_name [flow_env FLOW_LAYOUT  ""]
set db_file     [flow_env FLOW_DB      $build_dir/6_final.odb]
set spef_file   [flow_env FLOW_SPEF    $build_dir/6_final_slow.spef]
set report_name [flow_env FLOW_REPORT  slack_units]
set clock_kind  [flow_env FLOW_CLOCKS  propagated]
set good_slack  70.0

# The func mode's scene at a corner is named after the corner
set corner      slow

# Cause of a failing path, in this order of precedence: the clock tree when
# the capture edge comes early by more than the miss or by 20 ps, wire when
# the nets take a quarter of the data delay, fanout when a stage drives 16
# loads or one cell takes 60 ps, logic depth otherwise
set skew_cause   20.0
set wire_share   0.25
set fanout_cause 16
set cell_cause   60.0

#------------------------------------------------------------------------------
# Output
#------------------------------------------------------------------------------
file mkdir $reports_dir
set report_file $reports_dir/$report_name.rpt
set report_lines {}

proc say {{line ""}} {
  lappend ::report_lines $line
  puts $line
}

proc finish {status} {
  set handle [open $::report_file w]
  puts $handle [join $::report_lines \n]
  close $handle
  exit $status
}

proc slack_fail {message} {
  say "SLACK-UNITS FAIL: $message"
  finish 1
}

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------
# With FLOW_SPEF=none the wires are estimated from the placement
foreach file [list $db_file $sdc_file] {
  if {![file readable $file]} {
    slack_fail "cannot read $file"
  }
}
set_thread_count $threads
read_timing_corners {slow fast}
read_db $db_file
read_mode_constraints

# A placement without trees is timed with ideal clocks, as the placer sees it
if {$clock_kind eq "ideal"} {
  foreach mode [concat func [dict keys $test_modes]] {
    set_mode $mode
    unset_propagated_clock [all_clocks]
  }
  set_mode func
} elseif {$clock_kind ne "propagated"} {
  slack_fail "FLOW_CLOCKS is $clock_kind, not ideal or propagated"
}
if {$spef_file eq "none"} {
  read_wire_parasitics
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} else {
  if {![file readable $spef_file]} {
    slack_fail "cannot read $spef_file"
  }
  if {[catch {read_spef $spef_file} message]} {
    slack_fail "cannot read $spef_file ($message)"
  }
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    slack_fail "no parasitic annotation report after reading $spef_file"
  }
  set parasitics "from $spef_file, $unannotated drivers unannotated"
}

#==============================================================================
# Endpoints
#==============================================================================
# A port's pin has no instance part in its name
proc is_port_pin {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

# Kind of an endpoint from its pin
proc endpoint_kind {pin} {
  if {[is_port_pin $pin]} {
    return port
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return register
}

proc endpoint_unit {pin} {
  if {[is_port_pin $pin]} {
    return ports
  }
  if {[string match spare_* [get_full_name [$pin instance]]]} {
    return spares
  }
  if {[regexp {^([^.]+)\.} [get_full_name [$pin instance]] -> unit]} {
    return $unit
  }
  return top
}

# Data delay split into cells and wires, the largest fanout and the slowest
# cell of the path
proc path_parts {end} {
  set cells 0.0
  set wires 0.0
  set fanout 0
  set slowest 0.0
  set levels 0
  set previous ""
  foreach point [$end points] {
    set pin [$point pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    if {$previous ne ""} {
      lassign $previous last_pin last_arrival
      set delay [expr {$arrival - $last_arrival}]
      if {[is_port_pin $last_pin] || [get_property $last_pin direction] eq "output"} {
        set wires [expr {$wires + $delay}]
      } else {
        set cells [expr {$cells + $delay}]
        set slowest [expr {max($slowest, $delay)}]
        incr levels
      }
    }
    if {![is_port_pin $pin] && [get_property $pin direction] eq "output"} {
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL"} {
        set fanout [expr {max($fanout, [llength [$net getITerms]] - 1 + [llength [$net getBTerms]])}]
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $cells $wires $fanout $slowest $levels]
}

proc path_cause {end slack} {
  lassign [path_parts $end] cells wires fanout slowest levels
  set skew [expr {[sta::time_sta_ui [$end source_clk_latency]] - [sta::time_sta_ui [$end target_clk_delay]] \
                    - [sta::time_sta_ui [$end check_crpr]]}]
  if {[$end is_path_delay]} {
    set skew 0.0
  }
  set data [expr {$cells + $wires}]
  if {$skew >= $::skew_cause || ($skew > 0 && $skew >= -$slack)} {
    set cause "clock tree"
  } elseif {$data > 0 && $wires / $data >= $::wire_share} {
    set cause wire
  } elseif {$fanout >= $::fanout_cause || $slowest >= $::cell_cause} {
    set cause fanout
  } else {
    set cause "logic depth"
  }
  return [list $cause $levels $cells $wires $fanout $skew]
}

# Worst setup path of each endpoint over every capture clock
set ends [dict create]
foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set name [get_full_name [$end pin]]
  set value [sta::time_sta_ui [$end slack]]
  if {![dict exists $ends $name] || $value < [lindex [dict get $ends $name] 0]} {
    dict set ends $name [list $value $end]
  }
}
if {[dict size $ends] == 0} {
  slack_fail "no endpoint with a constrained path in $db_file"
}

# Rows by unit and capture clock, kinds by clock, causes of the failing ends
set rows [dict create]
set kinds [dict create]
set causes [dict create]
set worst_ends {}
dict for {name entry} $ends {
  lassign $entry value end
  set pin [$end pin]
  set clock [get_name [$end target_clk]]
  set unit [endpoint_unit $pin]
  set kind [endpoint_kind $pin]
  dict lappend rows [list $unit $clock] $value
  dict lappend kinds [list $kind $clock] $value
  if {$value < 0} {
    lassign [path_cause $end $value] cause levels cells wires fanout skew
    dict lappend causes [list $unit $clock $kind $cause] [list $value $levels $wires $fanout $skew]
    lappend worst_ends [list $value $unit $clock $kind $cause $levels $cells $wires $fanout $skew \
                          [get_full_name [$end startpoint]] $name]
  }
}

# Register and macro pins that the timer dropped, such as the spare
# flip-flops' tied inputs, by unit
set unconstrained [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFF)} $master] && ![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![regexp {/(D|SI|[rw](addr|data|mask|en)_in(\[\d+\])?)$} [get_full_name $pin]]} {
      continue
    }
    if {![dict exists $ends [get_full_name $pin]]} {
      dict incr unconstrained [endpoint_unit $pin]
    }
  }
}

#==============================================================================
# Report
#==============================================================================
set label [expr {$layout_name eq "" ? $db_file : "$layout_name ($db_file)"}]
say "Setup slack by unit and clock at the $corner corner, func mode: $label"
say "Parasitics $parasitics, $clock_kind clocks"
say "Endpoints are every constrained setup check: register D and SI pins, SRAM inputs,"
say "clock gate enables and output ports."
say ""

proc slack_line {label slacks good_slack} {
  set count [llength $slacks]
  set good [llength [lmap value $slacks {if {$value >= $good_slack} {set value} else continue}]]
  set failing [llength [lmap value $slacks {if {$value < 0} {set value} else continue}]]
  set total 0.0
  foreach value $slacks {
    if {$value < 0} {
      set total [expr {$total + $value}]
    }
  }
  return [format "%-24s %9d %11d %6.1f%% %9d %11.1f %11.1f" $label $count $good \
            [expr {100.0 * $good / $count}] $failing [tcl::mathfunc::min {*}$slacks] $total]
}

set header [format "%-24s %9s %11s %7s %9s %11s %11s" "" endpoints ">= $good_slack ps" share failing \
              "worst (ps)" "TNS (ps)"]

say "By unit and capture clock"
say [string replace $header 0 3 unit]
set unit_order {}
foreach key [dict keys $rows] {
  lappend unit_order [lindex $key 0]
}
set unit_order [lsort -unique $unit_order]
set unit_order [concat [lmap unit $unit_order {if {$unit in {top ports}} continue; set unit}] \
                  [lmap unit {top ports} {if {$unit in $unit_order} {set unit} else continue}]]
set all_slacks {}
foreach unit $unit_order {
  foreach clock {core_clk enc_clk atb_clk hclk} {
    if {[dict exists $rows [list $unit $clock]]} {
      set slacks [dict get $rows [list $unit $clock]]
      say [slack_line "$unit $clock" $slacks $good_slack]
      lappend all_slacks {*}$slacks
    }
  }
}
say [slack_line total $all_slacks $good_slack]
say ""

say "By endpoint kind and capture clock"
say [string replace $header 0 3 kind]
foreach kind {register sram gate port} {
  foreach clock {core_clk enc_clk atb_clk hclk} {
    if {[dict exists $kinds [list $kind $clock]]} {
      say [slack_line "$kind $clock" [dict get $kinds [list $kind $clock]] $good_slack]
    }
  }
}
say ""

say "Failing endpoints by unit, clock, kind and cause"
say [format "%-40s %8s %11s %7s %9s %7s %9s" "unit clock kind cause" endpoints "worst (ps)" levels \
       "wire (ps)" fanout "skew (ps)"]
foreach key [lsort [dict keys $causes]] {
  set entries [dict get $causes $key]
  set worst [lindex [lsort -real -index 0 $entries] 0]
  lassign $worst value levels wires fanout skew
  say [format "%-40s %8d %11.1f %7d %9.1f %7d %9.1f" [join $key " "] [llength $entries] $value \
         $levels $wires $fanout $skew]
}
if {[dict size $causes] == 0} {
  say "  none"
}
say ""

say "Worst failing paths (slack, unit, clock, kind, cause, levels, cell and wire ps, fanout, skew ps)"
foreach entry [lrange [lsort -real -index 0 $worst_ends] 0 39] {
  lassign $entry value unit clock kind cause levels cells wires fanout skew start name
  say [format "  %7.1f %-14s %-8s %-8s %-11s %3d %6.1f %6.1f %4d %6.1f  %s -> %s" $value $unit $clock \
         $kind $cause $levels $cells $wires $fanout $skew $start $name]
}
say ""

set dropped 0
dict for {unit count} $unconstrained {
  incr dropped $count
}
say "Register D and SI pins and SRAM data, address and enable pins without a constrained path: $dropped"
foreach unit [lsort [dict keys $unconstrained]] {
  say [format "  %-20s %6d" $unit [dict get $unconstrained $unit]]
}
finish 0
