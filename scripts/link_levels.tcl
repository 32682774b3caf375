#==============================================================================
# link_levels.tcl : both levels linked and timed in one session
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]

set levels     [flow_env FAMILY_LEVELS    "joigny_te joigny_te_lite"]
set view_dirs  [flow_env FAMILY_VIEWS     "build/joigny_te/handoff build/joigny_te_lite/handoff"]
set masters    [flow_env FAMILY_INSTANCES $levels]
set output_dir [flow_env FAMILY_DIR       build/family/link]
set top_name   [flow_env FAMILY_TOP       joigny_te_family]
set corners    {slow fast}

file mkdir $output_dir
set failures 0

proc check {passed message} {
  if {$passed} {
    puts "ok:   $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc stop {message} {
  puts "FAIL: $message"
  puts "LINK FAIL: stopped before the counts"
  exit 1
}

if {[llength $levels] != [llength $view_dirs]} {
  stop "[llength $levels] levels and [llength $view_dirs] view folders"
}
set views [dict create]
foreach level $levels dir $view_dirs {
  dict set views $level $dir
}
foreach level $levels {
  set dir [dict get $views $level]
  foreach file [list $dir/$level.lef $dir/${level}_func.sdc \
                  {*}[lmap corner $corners {string cat $dir/${level}_$corner.lib}]] {
    if {![file readable $file]} {
      stop "cannot read $file"
    }
  }
}

#==============================================================================
# Abstracts and timing models
#==============================================================================
set_thread_count $threads
read_physical
foreach level $levels {
  read_lef [dict get $views $level]/$level.lef
}

# The timer keeps no corner on a library, so the libraries that each read
# adds are noted under its corner
proc library_handles {} {
  set handles {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend handles [$iterator next]
  }
  $iterator finish
  return $handles
}

set corner_libraries [dict create]
proc read_corner_liberty {corner file} {
  set before [library_handles]
  read_liberty -corner $corner $file
  foreach handle [library_handles] {
    if {$handle ni $before} {
      dict lappend ::corner_libraries $corner $handle
    }
  }
}

define_corners {*}$corners
foreach corner $corners {
  foreach file [dict get $liberty $corner] {
    read_corner_liberty $corner $file
  }
  foreach level $levels {
    read_corner_liberty $corner [dict get $views $level]/${level}_$corner.lib
  }
}

#==============================================================================
# Top netlist
#==============================================================================
proc find_masters {name} {
  set found {}
  foreach library [[ord::get_db] getLibs] {
    set master [$library findMaster $name]
    if {$master ne "NULL" && $master ne ""} {
      lappend found $master
    }
  }
  return $found
}

# Signal pins of a master as ports: name, direction, and the bit range of a bus
proc master_ports {master} {
  set ports [dict create]
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$terminal getName]
    set direction [string tolower [$terminal getIoType]]
    set bit ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    if {![dict exists $ports $name]} {
      dict set ports $name [dict create direction $direction bits {}]
    }
    if {$bit ne ""} {
      dict with ports $name {
        lappend bits $bit
      }
    }
  }
  return $ports
}

set declarations {}
set port_names {}
set instances {}
foreach master_name $masters {
  set found [find_masters $master_name]
  if {$found eq {}} {
    stop "no LEF master $master_name for the top netlist"
  }
  set connections {}
  dict for {port entry} [master_ports [lindex $found 0]] {
    set wire ${master_name}_$port
    if {$wire in $port_names} {
      stop "top port $wire would be made twice"
    }
    lappend port_names $wire
    set range ""
    set bits [dict get $entry bits]
    if {$bits ne {}} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $entry direction] $range$wire;"
    lappend connections "    .$port\($wire\)"
  }
  lappend instances "  $master_name u_$master_name (\n[join $connections ,\n]\n  );"
}

set top_file $output_dir/$top_name.v
set handle [open $top_file w]
puts $handle "module $top_name ("
puts $handle "  [join $port_names ",\n  "]"
puts $handle ");"
puts $handle [join $declarations \n]
puts $handle ""
puts $handle [join $instances \n\n]
puts $handle "endmodule"
close $handle
puts "Top netlist $top_file: [llength $masters] instances of [join $masters {, }],\
  [llength $port_names] ports"

read_verilog $top_file
if {[catch {link_design $top_name} message]} {
  stop "link of $top_name: $message"
}
set block [ord::get_db_block]
foreach master_name $masters {
  set instance [$block findInst u_$master_name]
  if {$instance eq "NULL" || $instance eq ""} {
    stop "u_$master_name is not in the linked design"
  }
  puts "Linked u_$master_name to LEF master [[$instance getMaster] getName]\
    of [[[$instance getMaster] getLib] getName]"
}

#==============================================================================
# Clocks and timing
#==============================================================================
# Clocks on the top ports of each level's clock inputs, with the periods of
# the level's own constraints
proc level_clocks {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set clocks {}
  foreach line [split $text \n] {
    if {[regexp {^create_clock\s.*-period\s+(\S+).*\[get_ports\s+\{?([^\s\}\]]+)\}?\]} $line \
           -> period port]} {
      lappend clocks $port $period
    }
  }
  return $clocks
}

foreach master_name $masters {
  if {![dict exists $views $master_name]} {
    stop "$master_name is no level, so its clocks are unknown"
  }
  set clocks [level_clocks [dict get $views $master_name]/${master_name}_func.sdc]
  if {$clocks eq {}} {
    stop "no clock on a port in the constraints of $master_name"
  }
  foreach {port period} $clocks {
    create_clock -name ${master_name}_$port -period $period [get_ports ${master_name}_$port]
    puts "Clock ${master_name}_$port, period $period"
  }
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return "none constrained"
  }
  return [format "%.1f" $value]
}

set report_file $output_dir/$top_name.rpt
file delete $report_file
foreach corner $corners {
  report_checks -scenes $corner -path_delay min_max -unconstrained -group_path_count 3 \
    -format full_clock >> $report_file
  set ends [find_timing_paths -scenes $corner -path_delay max -unconstrained \
              -group_path_count 1000000 -endpoint_path_count 1]
  set latest 0.0
  set latest_pin none
  foreach end $ends {
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name [$end pin]]
    }
  }
  puts [format "Timing at %-4s %d endpoints with a path, latest arrival %.1f ps at %s,\
    setup worst %s, hold worst %s" $corner [llength $ends] $latest $latest_pin \
          [slack_text [worst_slack -max -scene $corner]] [slack_text [worst_slack -min -scene $corner]]]
}
puts "Paths in $report_file"

#==============================================================================
# Cells and masters of each level's name
#==============================================================================
# Each cell is looked up by its exact name in each library: joigny_te is a
# prefix of joigny_te_lite, so no pattern may stand for a name
foreach corner $corners {
  foreach level $levels {
    set holders {}
    foreach library [dict get $corner_libraries $corner] {
      set cell [$library find_liberty_cell $level]
      if {$cell ne "NULL" && $cell ne ""} {
        lappend holders "[$library name] ([file tail [$library filename]])"
      }
    }
    check [expr {[llength $holders] == 1}] [format "%-4s %d library cells named %s: %s" $corner \
      [llength $holders] $level [expr {$holders eq {} ? "none" : [join $holders {, }]}]]
  }
}
foreach level $levels {
  set found [find_masters $level]
  set holders [lmap master $found {[$master getLib] getName}]
  check [expr {[llength $found] == 1}] [format "LEF  %d masters named %s: %s" [llength $found] $level \
    [expr {$holders eq {} ? "none" : [join $holders {, }]}]]
}

if {$failures} {
  puts "LINK FAIL: $failures of [expr {[llength $levels] * ([llength $corners] + 1)}] counts differ from one"
  exit 1
}
puts "LINK PASS: $top_name linked and timed at [join $corners { and }], one cell and one master of each level"
exit 0
