#==============================================================================
# check_timing_model.tcl : Liberty view against the flat routed block
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]

set stage        [flow_env CHECK_STAGE     flat]
set corner       [flow_env CHECK_CORNER    slow]
set check_dir    [flow_env CHECK_DIR       $build_dir/handoff/checks]
set db_file      [flow_env CHECK_ODB       $build_dir/handoff/$design.odb]
set netlist_file [flow_env CHECK_NETLIST   $build_dir/handoff/$design.v]
set spef_file    [flow_env CHECK_SPEF      $build_dir/handoff/${design}_$corner.spef]
set model_file   [flow_env CHECK_LIB       $build_dir/handoff/${design}_$corner.lib]
set tolerance    [flow_env CHECK_TOLERANCE 10]

# Setup at the slow corner, hold at the fast one
set path_delay   [dict get {slow max fast min} $corner]
set check_name   [dict get {slow "setup at slow (SS)" fast "hold at fast (FF)"} $corner]
set work         $check_dir/timing
set boundary_sdc $work/boundary_$corner.sdc
set flat_table   $work/flat_$corner.tsv

set interfaces {
  "retire bundle"  {rt_*}
  "clock control"  {clk_align core_rst_n}
  "ATB"            {atb_*}
  "timestamp"      {ts_value*}
  "AHB (hclk)"     {ahb_*}
  "divider phase"  {clk_phase*}
}

file mkdir $work
foreach file [list $db_file $netlist_file $spef_file $model_file] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

#==============================================================================
# Ports and slacks
#==============================================================================
proc netlist_ports {file_name} {
  set file [open $file_name]
  set text [read $file 1000000]
  close $file
  set ports {}
  foreach {match direction msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
    lappend ports $name $direction $msb $lsb
  }
  if {[llength $ports] == 0} {
    flow_fail "no port declarations in $file_name"
  }
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach {name direction msb lsb} $ports {
    if {$msb eq ""} {
      lappend bits $name $direction
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend bits "$name\[$bit\]" $direction
    }
  }
  return $bits
}

# Worst slack of the paths through a port, empty where none is timed. Paths
# under a delay bound that ignores clock latency come apart, as the view
# folds the latency into its checks and cannot meet such a bound.
proc port_slack {name direction} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  set bounded ""
  foreach end [find_timing_paths $side [get_ports $name] -path_delay $::path_delay \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {[$end is_path_delay]} {
      if {$bounded eq "" || $slack < $bounded} {
        set bounded $slack
      }
    } elseif {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $bounded]
}

# Clock ports carry no budget of their own and are left out
proc write_slacks {file_name bits} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set file [open $file_name w]
  puts $file "port\tdirection\tslack_ps\tbounded_ps"
  foreach {name direction} $bits {
    if {$direction ne "inout" && $name ni $clock_ports} {
      puts $file [join [concat $name $direction [port_slack $name $direction]] \t]
    }
  }
  close $file
}

proc read_slacks {file_name} {
  set file [open $file_name]
  set slacks [dict create]
  foreach line [lrange [split [read $file] \n] 1 end] {
    if {$line ne ""} {
      lassign [split $line \t] name direction slack bounded
      dict set slacks $name [list $slack $bounded]
    }
  }
  close $file
  return $slacks
}

set ports [netlist_ports $netlist_file]
set bits  [port_bits $ports]

#==============================================================================
# Flat block
#==============================================================================
# The routed block with its own constraints and parasitics, one corner. Its
# constraints are then written for the boundary of the view.
#
# Clock reconvergence credit is off here. A port budget counts from the clock
# arrival at a register inside the block, and the flat timing credits the
# clock path that this register shares with the port's own register, up to
# 45 ps on the atb_clk tree. At the top the shared path ends at the core_clk
# pin, so the view rightly gives no such credit.
if {$stage eq "flat"} {
  set ::sta_crpr_enabled 0
  read_timing_libraries $corner
  read_db $db_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  write_sdc $work/flat_constraints_$corner.sdc

  #----------------------------------------------------------------------------
  # Statements of the constraints as read
  #----------------------------------------------------------------------------
  # Each object becomes a list of its kind and names
  set kinds {ports clocks pins cells lib_cells nets}
  set reader [interp create -safe]
  foreach kind $kinds {
    $reader eval [list proc get_$kind {args} "return \[list $kind {*}\[lindex \$args end\]\]"]
  }
  set statements {}
  proc record {args} {
    lappend ::statements $args
  }
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
                   set_input_delay set_output_delay set_driving_cell set_load set_case_analysis
                   set_false_path set_max_delay set_min_delay set_multicycle_path set_timing_derate
                   current_design set_max_transition set_max_capacitance set_max_fanout
                   set_clock_groups set_disable_timing set_input_transition set_clock_latency
                   set_clock_transition set_sense set_data_check set_clock_gating_check} {
    $reader alias $command record $command
  }
  set file [open $work/flat_constraints_$corner.sdc]
  $reader eval [read $file]
  close $file
  interp delete $reader

  proc is_object {word} {
    return [expr {[llength $word] > 1 && [lindex $word 0] in $::kinds}]
  }
  proc objects_of {words} {
    set found {}
    foreach word $words {
      if {[is_object $word]} {
        lappend found $word
      } elseif {[llength $word] > 0 && [is_object [lindex $word 0]]} {
        lappend found {*}$word
      }
    }
    return $found
  }
  proc sdc_word {word} {
    if {[is_object $word]} {
      return "\[get_[lindex $word 0] {[join [lrange $word 1 end]]}\]"
    }
    if {[llength $word] > 0 && [is_object [lindex $word 0]]} {
      return "\[list [join [lmap item $word {sdc_word $item}]]\]"
    }
    if {[llength $word] > 1} {
      return "{$word}"
    }
    return $word
  }
  proc sdc_line {statement} {
    return [join [concat [lindex $statement 0] [lmap word [lrange $statement 1 end] {sdc_word $word}]]]
  }
  proc option {words name} {
    set index [lsearch -exact $words $name]
    return [expr {$index < 0 ? "" : [lindex $words $index+1]}]
  }

  # Clock arrival at a reference register, early and late
  proc reference_arrival {pin clock} {
    sta::with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
    foreach line [split $text \n] {
      if {[regexp "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
        return [list $early $late]
      }
    }
    flow_fail "no $clock arrival at $pin"
  }

  #----------------------------------------------------------------------------
  # Boundary constraints
  #----------------------------------------------------------------------------
  # Clocks generated inside the block stand on the port of their source, as
  # the view relates all their checks and arcs to that port. A port budget
  # counts from the clock arrival at a reference register, which the view
  # does not hold, so that arrival joins the delay: the late one where the
  # flat timing takes the data arrival, the early one for the required time.
  # Only the derates that apply to every cell and net carry over.
  set clocks_at  [dict create]
  set port_clock [dict create]
  set allowed    [dict create]
  set clock_lines {}
  set delay_lines {}
  set other_lines {}
  set references {}
  foreach statement $statements {
    set command [lindex $statement 0]
    set words [lrange $statement 1 end]
    set objects [objects_of $words]
    set object_kinds [lsort -unique [lmap object $objects {lindex $object 0}]]
    switch $command {
      create_clock {
        dict lappend clocks_at [lindex $words end 1] [option $words -name]
        lappend clock_lines [sdc_line $statement]
      }
      create_generated_clock {
        set name [option $words -name]
        set source [option $words -source]
        if {[lindex $source 0] ne "ports"} {
          flow_fail "generated clock $name has no port as its source"
        }
        set clock [lindex [get_clocks $name] 0]
        set waveform [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}]
        dict lappend clocks_at [lindex $source 1] $name
        lappend clock_lines [format "create_clock -name %s -period %.3f -waveform {%s} -add \[get_ports {%s}\]" \
                               $name [get_property $clock period] $waveform [lindex $source 1]]
      }
      set_clock_uncertainty -
      set_propagated_clock {
        lappend clock_lines [sdc_line $statement]
      }
      set_timing_derate {
        if {[llength $objects] == 0} {
          lappend other_lines [sdc_line $statement]
        }
      }
      set_input_delay -
      set_output_delay {
        set value [lindex $words 0]
        set clock [lindex [option $words -clock] 1]
        set port  [lindex $words end 1]
        set limit [expr {"-max" in $words ? "max" : "min"}]
        set offset 0.0
        set reference [option $words -reference_pin]
        if {$reference ne ""} {
          lassign [reference_arrival [lindex $reference 1] $clock] early late
          if {$command eq "set_input_delay"} {
            set offset [expr {$limit eq "max" ? $late : $early}]
          } else {
            set offset [expr {$limit eq "max" ? -$early : -$late}]
          }
          dict set references "$clock [lindex $reference 1]" [list $early $late]
        }
        dict set port_clock $port $clock
        dict lappend allowed $port $clock
        lappend delay_lines [format "%s %.3f -clock %s -%s -add_delay \[get_ports {%s}\]" \
                               $command [expr {$value + $offset}] $clock $limit $port]
      }
      set_driving_cell -
      set_load -
      set_case_analysis -
      set_false_path -
      set_max_delay -
      set_min_delay -
      set_multicycle_path {
        if {[llength $objects] == 0 || $object_kinds ni {ports clocks {clocks ports}}} {
          continue
        }
        lappend other_lines [sdc_line $statement]
        set from [option $words -from]
        set to [option $words -to]
        if {$command ne "set_false_path" && [is_object $from] && [lindex $from 0] eq "ports"
            && [is_object $to] && [lindex $to 0] eq "clocks"} {
          foreach port [lrange $from 1 end] {
            dict lappend allowed $port {*}[lrange $to 1 end]
          }
        }
      }
    }
  }

  # Clocks that share a boundary port are told apart by port: a port meets
  # its own clock and those that its exceptions name, and no other there
  set separation {}
  dict for {boundary names} $clocks_at {
    if {[llength $names] < 2} {
      continue
    }
    set inputs_to [dict create]
    set outputs_from [dict create]
    foreach {name direction} $bits {
      if {![dict exists $allowed $name]} {
        continue
      }
      set meets [dict get $allowed $name]
      if {[llength [lmap clock $names {expr {$clock in $meets ? $clock : [continue]}}]] == 0} {
        continue
      }
      foreach other $names {
        if {$other in $meets} {
          continue
        }
        if {$direction eq "input"} {
          dict lappend inputs_to $other $name
        } else {
          dict lappend outputs_from $other $name
        }
      }
    }
    dict for {other inputs} $inputs_to {
      lappend separation "set_false_path -from \[get_ports {$inputs}\] -to \[get_clocks {$other}\]"
    }
    dict for {other outputs} $outputs_from {
      lappend separation "set_false_path -from \[get_clocks {$other}\] -to \[get_ports {$outputs}\]"
    }
  }

  set file [open $boundary_sdc w]
  puts $file [join [concat $clock_lines $other_lines $delay_lines $separation] \n]
  close $file
  write_slacks $flat_table $bits
  puts "Flat block at $corner: [llength $delay_lines] port delays, boundary constraints in $boundary_sdc"
  dict for {key arrival} $references {
    puts [format "  reference %-45s early %8.2f ps, late %8.2f ps" $key {*}$arrival]
  }
  exit 0
}

#==============================================================================
# View
#==============================================================================
# The view as the only cell of a wrapper with the block's ports
set wrapper $work/boundary.v
set file [open $wrapper w]
puts $file "module ${design}_boundary ([join [lmap {name direction msb lsb} $ports {set name}] {, }]);"
foreach {name direction msb lsb} $ports {
  puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $file "  $design u_block ([join [lmap {name direction msb lsb} $ports {format .%s(%s) $name $name}] {, }]);"
puts $file "endmodule"
close $file

read_timing_libraries $corner
read_liberty $model_file
read_verilog $wrapper
link_design ${design}_boundary
read_sdc $boundary_sdc
set_propagated_clock [all_clocks]
set model_table $work/view_$corner.tsv
write_slacks $model_table $bits

#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------
proc interface_of {name} {
  foreach {label patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $label
      }
    }
  }
  return other
}

set flat  [read_slacks $flat_table]
set model [read_slacks $model_table]
set table [open $work/ports_$corner.tsv w]
puts $table "port\tinterface\tflat_ps\tview_ps\tdifference_ps"
set summary [dict create]
set bounded {}
set failures 0
dict for {name flat_pair} $flat {
  if {![dict exists $model $name]} {
    continue
  }
  lassign $flat_pair flat_slack flat_bound
  lassign [dict get $model $name] model_slack model_bound
  if {$flat_bound ne ""} {
    lappend bounded [format "%s %.1f ps" $name $flat_bound]
  }
  if {$flat_slack eq "" && $model_slack eq ""} {
    continue
  }
  set label [interface_of $name]
  if {$flat_slack eq "" || $model_slack eq ""} {
    puts "FAIL: $name is timed [expr {$flat_slack eq "" ? "in the view" : "in the flat block"}] only"
    incr failures
    continue
  }
  set difference [expr {$model_slack - $flat_slack}]
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f" $name $label $flat_slack $model_slack $difference]
  dict lappend summary $label [list $name $flat_slack $model_slack $difference]
}
close $table

puts "Timing view at the boundary against the flat block, $check_name, tolerance $tolerance ps"
puts [format "  %-15s %6s %11s %11s %12s %12s  %s" interface ports "flat worst" "view worst" "least diff" "most diff" result]
foreach label [concat [dict keys $interfaces] other] {
  if {![dict exists $summary $label]} {
    if {$label ne "other"} {
      puts "FAIL: no port of the $label is timed"
      incr failures
    }
    continue
  }
  set rows [dict get $summary $label]
  set differences [lmap row $rows {lindex $row 3}]
  set outside {}
  foreach row $rows {
    lassign $row name flat_slack model_slack difference
    if {abs($difference) > $tolerance} {
      lappend outside [format "%s %+.1f ps" $name $difference]
    }
  }
  puts [format "  %-15s %6d %11.1f %11.1f %12.1f %12.1f  %s" $label [llength $rows] \
          [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] \
          [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]] \
          [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
          [expr {[llength $outside] == 0 ? "within" : "outside"}]]
  if {[llength $outside] > 0} {
    incr failures
    puts "FAIL: $check_name, [llength $outside] ports of the $label differ by more than $tolerance ps, first [lindex $outside 0]"
  }
}
if {[llength $bounded] > 0} {
  puts "  bounded by set_max_delay -ignore_clock_latency, flat only: [join $bounded {, }]"
}

if {$failures > 0} {
  exit 1
}
puts "ok:   every port of the view within $tolerance ps of the flat block, $check_name"
exit 0
