#==============================================================================
# slack_units.tcl : routed setup slack of each unit's endpoints
#==============================================================================
source flow/common.tcl
source flow/joigny_te/setup.tcl

set reports_dir [flow_env FLOW_REPORTS $build_dir/reports]
set layout_name [flow_env FLOW_LAYOUT  ""]
set db_file     [flow_env FLOW_DB      $build_dir/6_final.odb]
set spef_file   [flow_env FLOW_SPEF    $build_dir/6_final_slow.spef]
set good_slack  70.0

# The func mode's scene at a corner is named after the corner
set corner      slow

#------------------------------------------------------------------------------
# Output
#------------------------------------------------------------------------------
file mkdir $reports_dir
set report_file $reports_dir/slack_units.rpt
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
foreach file [list $db_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    slack_fail "cannot read $file"
  }
}
set_thread_count $threads
read_timing_corners {slow fast}
read_db $db_file
read_mode_constraints
if {[catch {read_spef $spef_file} message]} {
  slack_fail "cannot read $spef_file ($message)"
}
sta::with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  slack_fail "no parasitic annotation report after reading $spef_file"
}

#==============================================================================
# Endpoints
#==============================================================================
# Worst setup slack of each endpoint over every capture clock
set slack [dict create]
foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set name [get_full_name [$end pin]]
  set value [sta::time_sta_ui [$end slack]]
  if {![dict exists $slack $name] || $value < [dict get $slack $name]} {
    dict set slack $name $value
  }
}

# Data and scan inputs of every register, and the output ports, from the
# layout. The tie cells hold the spare flip-flops' inputs constant, so the
# timer drops those pins from its endpoints.
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    set name [$inst getName]
    foreach pin [get_pins -quiet [list $name/D $name/SI]] {
      if {![regexp {^([^.]+)\.} [get_full_name [$pin instance]] -> unit]} {
        set unit top
      }
      lappend pins [get_full_name $pin] $unit
    }
  }
}
foreach port [all_outputs] {
  lappend pins [get_full_name $port] ports
}

set units [dict create]
set unconstrained [dict create]
foreach {name unit} $pins {
  if {[dict exists $slack $name]} {
    dict lappend units $unit [dict get $slack $name]
  } else {
    dict lappend unconstrained $unit $name
  }
}

# Macro inputs and clock gate enables are endpoints too, counted apart
set left_out 0
foreach pin [sta::endpoints] {
  if {![dict exists $pins [get_full_name $pin]]} {
    incr left_out
  }
}
if {[dict size $units] == 0 && [dict size $unconstrained] == 0} {
  slack_fail "no register data pin or output port in $db_file"
}

#==============================================================================
# Report
#==============================================================================
set label [expr {$layout_name eq "" ? $db_file : "$layout_name ($db_file)"}]
say "Setup slack by unit at the $corner corner, func mode: $label"
say "Parasitics from $spef_file, $unannotated drivers unannotated"
say "Endpoints are register D and SI pins and output ports with a constrained path."
say ""
say [format "%-14s %9s %11s %7s %11s %13s" unit endpoints ">= $good_slack ps" share "worst (ps)" unconstrained]

proc unit_line {unit slacks loose good_slack} {
  set count [llength $slacks]
  set good [llength [lmap value $slacks {if {$value >= $good_slack} {set value} else continue}]]
  if {$count == 0} {
    return [format "%-14s %9d %11s %7s %11s %13d" $unit 0 - - - $loose]
  }
  return [format "%-14s %9d %11d %6.1f%% %11.1f %13d" $unit $count $good \
            [expr {100.0 * $good / $count}] [tcl::mathfunc::min {*}$slacks] $loose]
}

set order {}
foreach unit [lsort [dict keys [dict merge $units $unconstrained]]] {
  if {$unit ni {top ports}} {
    lappend order $unit
  }
}
foreach unit {top ports} {
  if {[dict exists $units $unit] || [dict exists $unconstrained $unit]} {
    lappend order $unit
  }
}

set all_slacks {}
set all_loose 0
foreach unit $order {
  set slacks [expr {[dict exists $units $unit] ? [dict get $units $unit] : {}}]
  set loose [expr {[dict exists $unconstrained $unit] ? [llength [dict get $unconstrained $unit]] : 0}]
  say [unit_line $unit $slacks $loose $good_slack]
  lappend all_slacks {*}$slacks
  incr all_loose $loose
}
say [unit_line total $all_slacks $all_loose $good_slack]
say ""
say "Other endpoints of the timer (macro inputs, clock gate enables) left out: $left_out"

# Endpoints with no constrained path, counted by unit and pin
if {$all_loose > 0} {
  say ""
  say "Endpoints without a constrained path"
  set kinds [dict create]
  dict for {unit names} $unconstrained {
    foreach name $names {
      set pin [expr {$unit eq "ports" ? "port" : [lindex [split $name /] end]}]
      dict incr kinds "$unit $pin"
    }
  }
  foreach key [lsort [dict keys $kinds]] {
    say [format "  %-20s %6d" $key [dict get $kinds $key]]
  }
}

if {[llength $all_slacks] == 0} {
  slack_fail "no endpoint with a constrained path"
}
finish 0
