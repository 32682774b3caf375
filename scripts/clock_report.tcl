#==============================================================================
# clock_report.tcl : routed clock insertion and skew against limits
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]

set db_file   [flow_env FLOW_DB   $build_dir/6_final.odb]
set spef_file [flow_env FLOW_SPEF $build_dir/6_final_slow.spef]

#------------------------------------------------------------------------------
# Limits at the slow corner, in ps
#------------------------------------------------------------------------------
set insertion_limit {core_clk 380  enc_clk 450  atb_clk 450  hclk {}}
set skew_limit      {core_clk 60   enc_clk 60   atb_clk 60   hclk 60}
set crossing_limit  60
set family          {core_clk enc_clk atb_clk}

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------
foreach file [list $db_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    flow_fail "cannot read $file"
  }
}
read_timing_libraries slow
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
set scene [[lindex [sta::scenes] 0] name]

#==============================================================================
# Latency of every sink
#==============================================================================
set latency [dict create]
foreach clock [dict keys $insertion_limit] {
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    flow_fail "$clock has no sinks"
  }
  foreach pin $sinks {
    set value [pin_clock_latency $pin $clock $scene]
    if {$value eq ""} {
      flow_fail "$clock does not reach [get_full_name $pin]"
    }
    dict set latency $clock [get_full_name $pin] $value
  }
}

proc spread {values} {
  set sorted [lsort -real [dict values $values]]
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

proc extreme_pins {values} {
  set ranked [lsort -real -stride 2 -index 1 $values]
  return [list [lindex $ranked 0] [lindex $ranked end-1]]
}

set misses 0
proc judge {value limit} {
  if {$limit eq ""} {
    return "-"
  }
  if {$value > $limit} {
    incr ::misses
    return missed
  }
  return met
}

#==============================================================================
# Insertion and skew by clock
#==============================================================================
puts "Clock latency at the slow corner from the clock's port (ps, mean of early and late)"
puts [format "  %-9s %6s %8s %8s %8s %8s  %-7s %8s %8s  %-7s" \
        clock sinks earliest mean latest limit result skew limit result]
dict for {clock values} $latency {
  lassign [spread $values] low mean high skew
  set insertion [dict get $insertion_limit $clock]
  set allowed   [dict get $skew_limit $clock]
  puts [format "  %-9s %6d %8.1f %8.1f %8.1f %8s  %-7s %8.1f %8s  %-7s" \
          $clock [dict size $values] $low $mean $high $insertion [judge $high $insertion] \
          $skew $allowed [judge $skew $allowed]]
}

puts "Earliest and latest sink of each clock"
dict for {clock values} $latency {
  foreach pin [extreme_pins $values] {
    puts [format "  %-9s %8.1f  %s" $clock [dict get $values $pin] $pin]
  }
}

#==============================================================================
# Skew at the crossings of the family
#==============================================================================

# Registers that capture data from another clock of the family, and the
# SRAM clock pins, each at the latency of its own clock
set sink_pins [dict create]
foreach clock $family {
  foreach pin [dict keys [dict get $latency $clock]] {
    dict set sink_pins $clock [file dirname $pin] $pin
  }
}
set crossing [dict create]
foreach from $family {
  foreach to $family {
    if {$from eq $to} {
      continue
    }
    set captured {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                   -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set instance [get_full_name [[$end pin] instance]]
      if {![dict exists $sink_pins $to $instance]} {
        continue
      }
      set name [dict get $sink_pins $to $instance]
      dict set crossing $name [dict get $latency $to $name]
      lappend captured $name
    }
    puts [format "Crossing %-8s to %-8s %6d sinks" $from $to [llength [lsort -unique $captured]]]
  }
}
set macros 0
foreach clock $family {
  dict for {pin value} [dict get $latency $clock] {
    if {[[[ord::get_db_block] findInst [file dirname $pin]] isBlock]} {
      dict set crossing $pin $value
      incr macros
    }
  }
}
if {$macros == 0} {
  flow_fail "no SRAM clock pin among the sinks"
}

lassign [spread $crossing] low mean high skew
puts "Skew among the family at the crossing registers and $macros SRAM clock pins"
puts [format "  %6s %8s %8s %8s %8s %8s  %-7s" pins earliest mean latest skew limit result]
puts [format "  %6d %8.1f %8.1f %8.1f %8.1f %8s  %-7s" [dict size $crossing] $low $mean $high \
        $skew $crossing_limit [judge $skew $crossing_limit]]
foreach pin [extreme_pins $crossing] {
  puts [format "  %8.1f  %s" [dict get $crossing $pin] $pin]
}

if {$misses} {
  puts "CLOCK-REPORT: $misses limit(s) missed"
  exit 1
}
puts "CLOCK-REPORT: all limits met"
