#==============================================================================
# exceptions_report.tcl : timing exceptions of the routed block by mode
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]

set mode        [flow_env FLOW_MODE    func]
set corner      [flow_env FLOW_CORNER  slow]
set reports_dir [flow_env FLOW_REPORTS $build_dir/reports]
set layout_name [flow_env FLOW_LAYOUT  ""]
set record_file [flow_env FLOW_RECORD  runs/signoff.csv]
set db_file     $build_dir/6_final.odb
set spef_file   [flow_env FLOW_SPEF    $build_dir/6_final_$corner.spef]

set modes       {func shift capture}
set family      {core_clk enc_clk atb_clk}
set corner_tags {slow SS typical TT fast FF}
set sdc_dir     [file dirname $sdc_file]
set mode_sdc    [dict create func $sdc_file shift $sdc_dir/joigny_te_shift.sdc \
                   capture $sdc_dir/joigny_te_capture.sdc]

set path_commands  {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set other_commands {set_case_analysis set_disable_timing create_generated_clock create_clock}
set kind_names     {set_false_path "false path" set_multicycle_path multicycle \
                    set_max_delay "max delay" set_min_delay "min delay" set_clock_groups "clock groups"}
set every_path     100000000

#------------------------------------------------------------------------------
# Output
#------------------------------------------------------------------------------
file mkdir $reports_dir
if {$mode eq "summary"} {
  set report_file $reports_dir/exceptions_summary.rpt
} else {
  set report_file $reports_dir/exceptions_$mode.rpt
}
set report_lines {}

proc say {{line ""}} {
  lappend ::report_lines $line
  puts $line
}

proc write_lines {file lines} {
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
}

proc finish {status} {
  write_lines $::report_file $::report_lines
  exit $status
}

proc report_fail {message} {
  say "EXCEPTIONS FAIL: $message"
  finish 1
}

proc thousands {number} {
  if {![string is integer -strict $number]} {
    return $number
  }
  regsub -all {\d(?=(\d{3})+$)} $number {&,} text
  return $text
}

# Wraps text into lines of at most width characters
proc wrap {text width} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  return $lines
}

# Simple reStructuredText table. A cell may hold several lines, separated by
# newlines, and the first cell of a row must not be empty.
proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set column 0
    foreach cell $row {
      foreach line [split $cell \n] {
        lset widths $column [expr {max([lindex $widths $column], [string length $line])}]
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list __rule__] $rows] {
    if {$row eq "__rule__"} {
      lappend lines $rule
      continue
    }
    set cells [lmap cell $row {split $cell \n}]
    set height [tcl::mathfunc::max {*}[lmap cell $cells {llength $cell}]]
    for {set index 0} {$index < $height} {incr index} {
      set parts {}
      foreach cell $cells width $widths {
        lappend parts [format "%-*s" $width [lindex $cell $index]]
      }
      lappend lines [string trimright [join $parts "  "]]
    }
  }
  lappend lines $rule
  return $lines
}

proc layout_label {} {
  if {![file readable $::db_file]} {
    report_fail "cannot read $::db_file"
  }
  set hash [string range [lindex [exec sha256sum $::db_file] 0] 0 11]
  if {$::layout_name eq ""} {
    return "6_final.odb $hash"
  }
  return "$::layout_name (6_final.odb $hash)"
}

#==============================================================================
# SDC source text
#==============================================================================

# Statements of one SDC file, each with its first line, its text on one line
# and the comment that heads its paragraph. A ruled title is not a reason, and
# a comment between two statements starts a new heading.
proc normalize {text} {
  regsub -all {\\\n} $text " " text
  regsub -all {\s+} $text " " text
  return [string trim $text]
}

proc sdc_statements {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  set statements {}
  set comment {}
  set after_statement 0
  set count [llength $lines]
  for {set index 0} {$index < $count} {} {
    set line [string trim [lindex $lines $index]]
    set number [incr index]
    if {$line eq ""} {
      set comment {}
      set after_statement 0
      continue
    }
    if {[string index $line 0] eq "#"} {
      set body [string trim [string trimleft $line "#"]]
      if {$after_statement || [regexp {^[-=]+$} $body]} {
        set comment {}
        set after_statement 0
      }
      if {![regexp {^[-=]*$} $body]} {
        lappend comment $body
      }
      continue
    }
    set text $line
    while {[string index $text end] eq "\\" && $index < $count} {
      set text "[string range $text 0 end-1] [string trim [lindex $lines $index]]"
      incr index
    }
    regexp {^(\S+)} $text -> command
    lappend statements [dict create line $number command $command text [normalize $text] \
                          reason [join $comment " "]]
    set after_statement 1
  }
  return $statements
}

set source_index [dict create]
proc source_statements {file} {
  set file [file normalize $file]
  if {![dict exists $::source_index $file]} {
    dict set ::source_index $file [sdc_statements $file]
  }
  return [dict get $::source_index $file]
}

# File, line and reason of a recorded call. Calls from a sourced file carry
# their line; those of the file that read_sdc runs carry only their text.
set claimed [dict create]
proc place_statement {call top_file} {
  set place [dict get $call place]
  if {$place ne ""} {
    lassign $place file line
    foreach statement [source_statements $file] {
      if {[dict get $statement line] == $line} {
        return [list [file normalize $file] $line [dict get $statement reason]]
      }
    }
    report_fail "no statement at $file:$line"
  }
  set text [normalize [dict get $call text]]
  set file [file normalize $top_file]
  foreach statement [source_statements $file] {
    set line [dict get $statement line]
    if {[dict get $statement text] eq $text && ![dict exists $::claimed $file:$line]} {
      dict set ::claimed $file:$line 1
      return [list $file $line [dict get $statement reason]]
    }
  }
  report_fail "cannot find '$text' in $top_file"
}

#==============================================================================
# Recorded constraints
#==============================================================================
set recorded {}

proc record_statement {command arguments} {
  set place ""
  set text ""
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [string match *.sdc [dict get $frame file]]} {
      set place [list [dict get $frame file] [dict get $frame line]]
      break
    }
    if {$text eq "" && [dict get $frame type] eq "eval"
        && [regexp {^\s*(\S+)} [dict get $frame cmd] -> word] && $word eq $command} {
      set text [dict get $frame cmd]
    }
  }
  lappend ::recorded [dict create command $command place $place text $text arguments $arguments]
}

proc record_commands {commands} {
  foreach command $commands {
    rename $command ::timer_$command
    proc $command {args} [format {
      record_statement %1$s $args
      uplevel 1 [list ::timer_%1$s {*}$args]
    } $command]
  }
}

proc object_type {object} {
  if {[regexp {_p_(\w+)$} $object -> type]} {
    return $type
  }
  return ""
}

proc object_name {object} {
  if {[object_type $object] eq "Clock"} {
    return [get_name $object]
  }
  return [get_full_name $object]
}

# Objects of one list, by type and name, the middle left out of long lists
proc describe_objects {objects} {
  set names [natural_sort [lmap object $objects {object_name $object}]]
  set type [string tolower [object_type [lindex $objects 0]]]
  set count [llength $names]
  if {$count == 1} {
    return "$type [lindex $names 0]"
  }
  if {$count == 2} {
    return "${type}s [join $names { and }]"
  }
  return "$count ${type}s [lindex $names 0] to [lindex $names end]"
}

# Points (-from, -through, -to and their edge forms), flags and value
proc parse_exception {command arguments} {
  set parsed [dict create command $command points {} flags {} value "" groups {} name ""]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -glob -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to -
      -through - -rise_through - -fall_through {
        dict lappend parsed points [list $word [lindex $arguments [incr index]]]
      }
      -group {
        dict lappend parsed groups [lindex $arguments [incr index]]
      }
      -name - -comment {
        dict set parsed [string range $word 1 end] [lindex $arguments [incr index]]
      }
      -* {
        dict lappend parsed flags $word
      }
      default {
        dict set parsed value $word
      }
    }
  }
  return $parsed
}

proc describe_points {parsed wanted} {
  set groups [dict get $parsed groups]
  if {$groups ne {} && $wanted in {from to}} {
    set index [expr {$wanted eq "from" ? 0 : 1}]
    if {$index < [llength $groups]} {
      return [describe_objects [lindex $groups $index]]
    }
    return "other clocks"
  }
  set parts {}
  foreach point [dict get $parsed points] {
    lassign $point option objects
    if {[string match *$wanted $option]} {
      set edge [lindex [split [string trimleft $option -] _] 0]
      set text [describe_objects $objects]
      if {$edge in {rise fall}} {
        set text "$text ($edge)"
      }
      lappend parts $text
    }
  }
  if {$parts eq {}} {
    return "any"
  }
  return [join $parts ", "]
}

proc describe_kind {parsed} {
  set command [dict get $parsed command]
  set text [dict get $::kind_names $command]
  if {[dict get $parsed value] ne ""} {
    append text " [dict get $parsed value]"
  }
  foreach flag [dict get $parsed flags] {
    append text " $flag"
  }
  if {[describe_points $parsed through] ne "any"} {
    append text " through [describe_points $parsed through]"
  }
  return $text
}

#==============================================================================
# Coverage of one exception
#==============================================================================

# Sides of the timer that an exception touches, max for setup and min for hold
proc exception_sides {parsed} {
  set flags [dict get $parsed flags]
  switch [dict get $parsed command] {
    set_max_delay { return {max} }
    set_min_delay { return {min} }
    set_multicycle_path {
      if {"-hold" in $flags} { return {min} }
      return {max}
    }
    set_clock_groups { return {max min} }
  }
  set sides {}
  if {"-setup" in $flags || "-hold" ni $flags} { lappend sides max }
  if {"-hold" in $flags || "-setup" ni $flags} { lappend sides min }
  return $sides
}

# Queries of an exception: its own points, or each ordered pair of clock groups
proc exception_queries {parsed} {
  if {[dict get $parsed command] ne "set_clock_groups"} {
    set query {}
    foreach point [dict get $parsed points] {
      lappend query {*}$point
    }
    return [list $query]
  }
  set groups [dict get $parsed groups]
  if {[llength $groups] == 1} {
    set rest {}
    foreach clock [all_clocks] {
      if {$clock ni [lindex $groups 0]} {
        lappend rest $clock
      }
    }
    lappend groups $rest
  }
  set queries {}
  foreach from $groups {
    foreach to $groups {
      if {$from ne $to} {
        lappend queries [list -from $from -to $to]
      }
    }
  }
  return $queries
}

proc clock_of {end method} {
  if {[catch {get_name [$end $method]} name] || $name eq ""} {
    return "-"
  }
  return $name
}

# Every endpoint that the exception's paths reach, with the worst end of each
# path group on each side: side, group, whether a path delay applies, slack,
# start clock and end clock
proc endpoint_ends {parsed} {
  set found [dict create]
  foreach side [exception_sides $parsed] {
    foreach query [exception_queries $parsed] {
      foreach end [find_timing_paths {*}$query -path_delay $side \
                     -group_path_count $::every_path -endpoint_path_count 1] {
        set slack [format %.1f [get_property $end slack]]
        dict lappend found [get_full_name [$end pin]] \
          [list $side [$end path_group_name] [$end is_path_delay] $slack \
             [clock_of $end startpoint_clock] [clock_of $end target_clk]]
      }
    }
  }
  dict for {endpoint ends} $found {
    dict set found $endpoint [lsort $ends]
  }
  return $found
}

proc lift_exception {parsed} {
  set command [dict get $parsed command]
  set flags [dict get $parsed flags]
  if {$command eq "set_clock_groups"} {
    unset_clock_groups -all {*}[lsearch -all -inline -regexp $flags {exclusive|asynchronous}]
    return
  }
  set options {}
  switch $command {
    set_max_delay { lappend options -setup }
    set_min_delay { lappend options -hold }
    default {
      foreach flag {-setup -hold} {
        if {$flag in $flags} {
          lappend options $flag
        }
      }
    }
  }
  foreach flag {-rise -fall} {
    if {$flag in $flags} {
      lappend options $flag
    }
  }
  set points {}
  foreach point [dict get $parsed points] {
    lappend points {*}$point
  }
  unset_path_exceptions {*}$options {*}$points
}

# Clock groups are taken back all at once, so all of them are set again
proc restore_exception {exception} {
  set command [dict get $exception command]
  if {$command ne "set_clock_groups"} {
    ::timer_$command {*}[dict get $exception arguments]
    return
  }
  foreach other $::exceptions {
    if {[dict get $other command] eq "set_clock_groups"} {
      ::timer_set_clock_groups {*}[dict get $other arguments]
    }
  }
}

proc worst {values} {
  if {$values eq {}} {
    return "-"
  }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}

# The exception is taken back and set again. The endpoints whose ends change
# are those it applies to; every endpoint that its paths reach matches it.
proc measure_exception {exception} {
  set parsed [dict get $exception parsed]
  set before [endpoint_ends $parsed]
  lift_exception $parsed
  set after [endpoint_ends $parsed]
  restore_exception $exception
  if {[lsort -stride 2 -index 0 [endpoint_ends $parsed]] ne [lsort -stride 2 -index 0 $before]} {
    report_fail "timing differs after [dict get $exception source] was set again"
  }

  set applied {}
  set matched [lsort -unique [concat [dict keys $before] [dict keys $after]]]
  foreach endpoint $matched {
    set old [expr {[dict exists $before $endpoint] ? [dict get $before $endpoint] : {}}]
    set new [expr {[dict exists $after $endpoint] ? [dict get $after $endpoint] : {}}]
    if {$old ne $new} {
      lappend applied $endpoint
    }
  }

  set under {}
  set without {}
  set clocks {}
  set command [dict get $parsed command]
  foreach endpoint $applied {
    if {[dict exists $before $endpoint]} {
      foreach end [dict get $before $endpoint] {
        lassign $end side group is_path_delay slack
        if {$command in {set_max_delay set_min_delay} && !$is_path_delay} {
          continue
        }
        if {$command ni {set_false_path set_clock_groups}} {
          dict lappend under $endpoint $slack
        }
      }
    }
    if {[dict exists $after $endpoint]} {
      foreach end [dict get $after $endpoint] {
        lassign $end side group is_path_delay slack start_clock end_clock
        dict lappend without $endpoint $slack
        lappend clocks $start_clock $end_clock
      }
    }
  }

  set clocks [lsort -unique [lsearch -all -inline -not $clocks -]]
  set in_family [expr {$clocks ne {}}]
  foreach clock $clocks {
    if {$clock ni $::family} {
      set in_family 0
    }
  }
  dict set exception applied  $applied
  dict set exception matched  $matched
  dict set exception under    $under
  dict set exception without  $without
  dict set exception clocks   $clocks
  dict set exception family   $in_family
  dict set exception worst_under   [worst [concat {*}[dict values $under]]]
  dict set exception worst_without [worst [concat {*}[dict values $without]]]
  return $exception
}

#==============================================================================
# Summary of the three modes
#==============================================================================
proc read_mode_table {mode} {
  set file $::reports_dir/exceptions_$mode.tsv
  if {![file readable $file]} {
    report_fail "cannot read $file"
  }
  set handle [open $file]
  set rows {}
  foreach line [split [string trimright [read $handle] \n] \n] {
    set fields [split $line \t]
    set widths {layout 2 mode 3 timed 2 exception 14 statement 6 overlap 4}
    set type [lindex $fields 0]
    if {![dict exists $widths $type] || [llength $fields] != [dict get $widths $type]} {
      close $handle
      report_fail "unparsed line in $file: $line"
    }
    lappend rows $fields
  }
  close $handle
  return $rows
}

# Rows of one level. The name column must equal the level exactly, because
# joigny_te is a prefix of joigny_te_lite and of the names of older runs.
proc read_record {file level} {
  if {![file readable $file]} {
    report_fail "cannot read the sign-off record $file"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[lindex $lines 0] ne "name,figure,value"} {
    report_fail "$file does not start with the columns name,figure,value"
  }
  set figures [dict create]
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] name figure value
    if {$name eq $level} {
      dict set figures $figure $value
    }
  }
  if {[dict size $figures] == 0} {
    report_fail "the sign-off record $file holds no row of $level"
  }
  return $figures
}

proc compare {label value figures key} {
  if {![dict exists $figures $key]} {
    return [format "  %-52s %8s   sign-off record: none" $label [thousands $value]]
  }
  set recorded [dict get $figures $key]
  set verdict [expr {$recorded == $value ? "agrees" : "differs by [expr {$value - $recorded}]"}]
  return [format "  %-52s %8s   sign-off record %s, %s" $label [thousands $value] \
            [thousands $recorded] $verdict]
}

if {$mode eq "summary"} {
  set record [read_record $record_file $design]
  set layout ""
  set statements [dict create]
  set others [dict create]
  set timed [dict create]
  set applied_total [dict create]
  set matched_total [dict create]
  set overlaps {}
  set max_delays [dict create]
  foreach each $modes {
    dict set applied_total $each 0
    dict set matched_total $each 0
    foreach row [read_mode_table $each] {
      switch [lindex $row 0] {
        layout {
          if {$layout ne "" && $layout ne [lindex $row 1]} {
            report_fail "the modes were read from different layouts: $layout, [lindex $row 1]"
          }
          set layout [lindex $row 1]
        }
        mode {
          set corner_tag [lindex $row 2]
        }
        timed {
          dict set timed $each [lindex $row 1]
        }
        exception {
          lassign $row - number place kind from to sides applied matched under without family clocks reason
          if {![dict exists $statements $place]} {
            dict set statements $place [dict create kind $kind from $from to $to reason $reason \
                                          family $family clocks $clocks]
          }
          dict set statements $place $each [list $applied $matched $under $without $kind]
          if {[regexp {^max delay (\S+)} $kind -> value]} {
            dict set max_delays $value 1
          }
          dict incr applied_total $each $applied
          dict incr matched_total $each $matched
        }
        statement {
          lassign $row - place kind target detail reason
          dict set others $place [list $kind $target $detail $reason]
        }
        overlap {
          lappend overlaps [list $each {*}[lrange $row 1 end]]
        }
      }
    }
  }

  # Family first, then in the order of reading
  set order {}
  foreach pass {1 0} {
    foreach place [dict keys $statements] {
      if {[dict get $statements $place family] == $pass} {
        lappend order $place
      }
    }
  }

  say "Timing exceptions of layout $layout, summary of modes [join $modes {, }]"
  say
  say "Path exceptions, the synchronous family first (endpoints as applied, and as matched where different)"
  say [format "  %-3s %-26s %-38s %-50s %-8s %8s %8s %10s %10s" no source kind "from -> to" \
         mode applied matched "worst (ps)" "taken back"]
  set number 0
  set table {}
  set reasons {}
  set first_with [dict create]
  set numbers [dict create]
  foreach place $order {
    set entry [dict get $statements $place]
    incr number
    set first 1
    set mode_lines {}
    set value_lines {}
    set count_lines {}
    set slack_lines {}
    foreach each $modes {
      if {![dict exists $entry $each]} {
        continue
      }
      lassign [dict get $entry $each] applied matched under without kind
      set shown [expr {$first ? $number : ""}]
      say [format "  %-3s %-26s %-38s %-50s %-8s %8s %8s %10s %10s" $shown \
             [expr {$first ? [file tail $place] : ""}] $kind \
             [expr {$first ? "[dict get $entry from] -> [dict get $entry to]" : ""}] \
             $each $applied $matched $under $without]
      set first 0
      lappend mode_lines $each
      if {[regexp {^[a-z ]+ ([-0-9.]+)} $kind -> value]} {
        lappend value_lines $value
      } else {
        lappend value_lines "-"
      }
      if {$matched != $applied} {
        lappend count_lines "[thousands $applied] ([thousands $matched])"
      } else {
        lappend count_lines [thousands $applied]
      }
      lappend slack_lines [expr {$under eq "-" ? "not timed" : $under}]
    }
    regsub { [-0-9.]+( |$)} [dict get $entry kind] {\1} kind
    lappend table [list $number [join [wrap $kind 24] \n] \
                     "[dict get $entry from]\n[dict get $entry to]" \
                     [join $mode_lines \n] [join $value_lines \n] [join $count_lines \n] \
                     [join $slack_lines \n]]
    set reason [dict get $entry reason]
    if {[dict exists $first_with $reason]} {
      set reason "As for exception [dict get $first_with $reason]."
    } else {
      dict set first_with $reason $number
    }
    dict set numbers $place $number
    lappend reasons [list $number "[file tail $place]" [join [wrap $reason 62] \n]]
  }
  say
  say "Reasons, from the comment over each statement"
  foreach row $reasons {
    lassign $row shown place reason
    say [format "  %-3s %s" $shown $place]
    foreach line [split $reason \n] {
      say "      $line"
    }
  }

  say
  say "Endpoints that match two exceptions, counted under the one the timer applies"
  if {$overlaps eq {}} {
    say "  none"
  }
  foreach overlap $overlaps {
    lassign $overlap each place endpoint applier
    say [format "  %-8s %s matched by %s, applied by %s" $each $endpoint [file tail $place] [file tail $applier]]
  }

  set path_count [dict size $statements]
  set case_count 0
  set clock_count 0
  set disable_count 0
  dict for {place entry} $others {
    switch [lindex $entry 0] {
      "case analysis" { incr case_count }
      "clock on an inner pin" { incr clock_count }
      "disabled arcs" { incr disable_count }
    }
  }
  say
  say "Mode and clock statements"
  dict for {place entry} $others {
    lassign $entry kind target detail reason
    say [format "  %-28s %-22s %-34s %s" [file tail $place] $kind $target $detail]
  }

  set applied_sum [tcl::mathop::+ {*}[dict values $applied_total]]
  set matched_sum [tcl::mathop::+ {*}[dict values $matched_total]]
  set timed_sum   [tcl::mathop::+ {*}[dict values $timed]]
  say
  say "Totals over the modes"
  foreach each $modes {
    say [format "  %-8s timed endpoints %6s, excepted as applied %6s, as matched %6s" $each \
           [thousands [dict get $timed $each]] [thousands [dict get $applied_total $each]] \
           [thousands [dict get $matched_total $each]]]
  }
  say "  Sign-off record $record_file, [dict size $record] figures in the rows of $design"
  say [compare "Path exception statements" $path_count $record exceptions]
  say [compare "  with the case analysis statements" [expr {$path_count + $case_count}] $record exceptions]
  say [compare "  with the clocks on inner pins" [expr {$path_count + $clock_count}] $record exceptions]
  say [compare "  with both" [expr {$path_count + $case_count + $clock_count + $disable_count}] \
         $record exceptions]
  say [compare "Excepted endpoints, each exception apart, as matched" $matched_sum $record excepted_endpoints]
  say [compare "Excepted endpoints, each exception apart, as applied" $applied_sum $record excepted_endpoints]
  say [compare "Timed endpoints" $timed_sum $record timed_endpoints]
  set distinct_sum [expr {[tcl::mathop::+ 0 {*}[dict keys $max_delays]] / 1000.0}]
  say [compare "Distinct max delay values, summed (ns)" $distinct_sum $record max_delays_ns]

  # Section body for the hand-off record
  set short [lindex $layout 0]
  set rst [wrap "The path exceptions of layout $short are listed below, those of the synchronous\
    family first. Each endpoint is counted under the exception that the timer applies to it, and\
    in parentheses under every exception whose start and end its paths match. The worst slack is\
    that of the paths under the exception at $corner_tag, each mode timed in a session of its own." 76]
  lappend rst ""
  lappend rst {*}[rst_table [list No. Exception "From, to" Mode "Value (ps)" "Endpoints, $short" \
                               "Worst slack, $short $corner_tag (ps)"] $table] ""
  lappend rst "The reason of each exception, from the comment over it in the constraints, is given below." ""
  lappend rst {*}[rst_table {No. Source Reason} $reasons] ""
  set sentence "Over the modes, the $path_count path exceptions cover [thousands $applied_sum] endpoints as\
    applied and [thousands $matched_sum] as matched, of [thousands $timed_sum] timed endpoints."
  append sentence " The distinct max delay values add up to $distinct_sum ns."
  set recorded 1
  foreach key {excepted_endpoints timed_endpoints exceptions max_delays_ns} {
    set recorded [expr {$recorded && [dict exists $record $key]}]
  }
  if {$recorded} {
    append sentence " The sign-off record gives [thousands [dict get $record excepted_endpoints]] excepted\
      endpoints of [thousands [dict get $record timed_endpoints]], [dict get $record exceptions] exceptions\
      and [dict get $record max_delays_ns] ns of max delays."
  }
  lappend rst {*}[wrap $sentence 76]

  set repeated [dict create]
  foreach overlap $overlaps {
    lassign $overlap each place endpoint applier
    dict lappend repeated "$endpoint [dict get $numbers $place] [dict get $numbers $applier]" $each
  }
  dict for {key shown_modes} $repeated {
    lassign $key endpoint matched_by applied_by
    lappend rst "" {*}[wrap "The endpoint ``$endpoint`` matches exceptions $matched_by and\
      $applied_by and is counted under $applied_by, in [llength $shown_modes] modes, which adds\
      [llength $shown_modes] to the count as matched." 76]
  }

  set unused {}
  foreach kind {multicycle "clock groups"} {
    set found 0
    dict for {place entry} $statements {
      if {[string match "$kind*" [dict get $entry kind]]} {
        set found 1
      }
    }
    if {!$found} {
      lappend unused $kind
    }
  }
  if {"multicycle" in $unused} {
    set sentence "No multicycle path is set in any mode, so no register enable or bench assertion\
      stands behind one."
    if {"clock groups" in $unused} {
      append sentence " No clock groups are set either."
    }
    lappend rst "" {*}[wrap $sentence 76]
  }

  if {[dict exists $record exceptions]} {
    set wanted [dict get $record exceptions]
    set sets {}
    if {$path_count + $case_count == $wanted} {
      lappend sets "the $case_count case analysis statements"
    }
    if {$path_count + $clock_count == $wanted} {
      lappend sets "the $clock_count clocks created on inner pins"
    }
    set sentence "Besides the $path_count path exceptions, the constraints of the three modes hold\
      $case_count case analysis statements and $clock_count clocks created on inner pins."
    if {$sets ne {}} {
      append sentence " The $wanted exceptions of the record equal the path exceptions with\
        [join $sets { or with }]."
    }
    lappend rst "" {*}[wrap $sentence 76]
  }
  write_lines $reports_dir/exceptions_handoff.rst $rst
  finish 0
}

#==============================================================================
# Design and constraints of one mode at one corner
#==============================================================================
if {![dict exists $mode_sdc $mode]} {
  report_fail "unknown mode $mode, not one of [join $modes {, }]"
}
if {![dict exists $corner_tags $corner]} {
  report_fail "unknown corner $corner"
}
set mode_file [dict get $mode_sdc $mode]
foreach file [list $db_file $spef_file $mode_file] {
  if {![file readable $file]} {
    report_fail "cannot read $file"
  }
}
set layout [layout_label]
set corner_tag [dict get $corner_tags $corner]

set_thread_count $threads
read_timing_corners [list $corner]
read_db $db_file
set ::clock_tree_built 1
record_commands [concat $path_commands $other_commands]
read_sdc $mode_file
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef_file

#------------------------------------------------------------------------------
# Statements and their sources
#------------------------------------------------------------------------------
set exceptions {}
set mode_statements {}
foreach call $recorded {
  set command [dict get $call command]
  set arguments [dict get $call arguments]
  if {$command eq "create_clock" || $command eq "create_generated_clock"} {
    set pins [lsearch -all -inline -glob $arguments *_p_Pin]
    if {$pins eq {}} {
      continue
    }
  }
  lassign [place_statement $call $mode_file] file line reason
  dict set call source "$file:$line"
  dict set call reason $reason
  if {$command in $path_commands} {
    dict set call parsed [parse_exception $command $arguments]
    lappend exceptions $call
  } else {
    lappend mode_statements $call
  }
}

# The timer's own copy of the constraints holds the same exceptions
set timer_sdc $reports_dir/exceptions_${mode}_timer.sdc
write_sdc $timer_sdc
set handle [open $timer_sdc]
set written [read $handle]
close $handle
foreach command [concat $path_commands set_case_analysis set_disable_timing] {
  set held [regexp -all -line "^$command\\M" $written]
  set given [llength [lsearch -all -index 1 -exact [lmap call $recorded {list x [dict get $call command]}] $command]]
  if {$held != $given} {
    report_fail "the timer holds $held $command, the constraints give $given"
  }
}

#------------------------------------------------------------------------------
# Coverage
#------------------------------------------------------------------------------
set timed_endpoints [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count $every_path -endpoint_path_count 1] {
  dict set timed_endpoints [get_full_name [$end pin]] 1
}

set measured {}
foreach exception $exceptions {
  lappend measured [measure_exception $exception]
}
set exceptions {}
foreach pass {1 0} {
  foreach exception $measured {
    if {[dict get $exception family] == $pass} {
      lappend exceptions $exception
    }
  }
}

# Endpoints matched by one exception and applied by another on the same side
set overlaps {}
foreach exception $exceptions {
  set sides [exception_sides [dict get $exception parsed]]
  foreach endpoint [dict get $exception matched] {
    if {$endpoint in [dict get $exception applied]} {
      continue
    }
    foreach other $exceptions {
      set same_side 0
      foreach side [exception_sides [dict get $other parsed]] {
        if {$side in $sides} {
          set same_side 1
        }
      }
      if {$other ne $exception && $same_side && $endpoint in [dict get $other applied]} {
        lappend overlaps [list [dict get $exception source] $endpoint [dict get $other source]]
      }
    }
  }
}

#==============================================================================
# Report
#==============================================================================
say "Timing exceptions of layout $layout, mode $mode, corner $corner_tag"
say "  constraints $mode_file, parasitics $spef_file"
say [format "  timed endpoints (setup) %s" [thousands [dict size $timed_endpoints]]]
say
say "Path exceptions, the synchronous family first (slack in ps)"
say [format "  %-3s %-26s %-38s %-34s %-34s %8s %8s %8s %8s" no source kind from to \
       applied matched worst "taken"]
say [format "  %-3s %-26s %-38s %-34s %-34s %8s %8s %8s %8s" "" "" "" "" "" "" "" slack back]
set number 0
foreach exception $exceptions {
  set parsed [dict get $exception parsed]
  incr number
  say [format "  %-3d %-26s %-38s %-34s %-34s %8d %8d %8s %8s" $number \
         [file tail [dict get $exception source]] [describe_kind $parsed] \
         [describe_points $parsed from] [describe_points $parsed to] \
         [llength [dict get $exception applied]] [llength [dict get $exception matched]] \
         [dict get $exception worst_under] [dict get $exception worst_without]]
}
if {$exceptions eq {}} {
  say "  none"
}
say
say "  The worst slack is that under the exception, and a false path has none. 'Taken back' is"
say "  the worst slack of the same endpoints once the exception is lifted."
say
say "Clocks and reasons"
set number 0
foreach exception $exceptions {
  incr number
  set group [expr {[dict get $exception family] ? "family" : "other"}]
  say [format "  %-3d %-6s clocks %s" $number $group [join [dict get $exception clocks] ", "]]
  foreach line [wrap [dict get $exception reason] 90] {
    say "             $line"
  }
}
say
say "Multicycle paths"
set multicycles {}
foreach exception $exceptions {
  if {[dict get $exception command] eq "set_multicycle_path"} {
    lappend multicycles $exception
  }
}
if {$multicycles eq {}} {
  say "  none in this mode"
}
foreach exception $multicycles {
  set registers [lsort -unique [lmap endpoint [dict get $exception applied] {file dirname $endpoint}]]
  say "  [file tail [dict get $exception source]]: capture registers [join [lrange $registers 0 4] {, }]"
}
say
say "Endpoints that match two exceptions"
if {$overlaps eq {}} {
  say "  none"
}
foreach overlap $overlaps {
  lassign $overlap source endpoint applier
  say "  $endpoint matches [file tail $source] and takes [file tail $applier]"
}
say
say "Mode and clock statements"
set described {}
foreach statement $mode_statements {
  set command [dict get $statement command]
  set arguments [dict get $statement arguments]
  set objects [lsearch -all -inline -regexp $arguments {_p_(Pin|Port|Instance|Net|Clock)$}]
  switch $command {
    set_case_analysis {
      set kind "case analysis"
      set target [describe_objects [lindex $arguments end]]
      set detail "value [lindex $arguments 0]"
    }
    set_disable_timing {
      set kind "disabled arcs"
      set target [describe_objects $objects]
      set detail ""
    }
    default {
      set kind "clock on an inner pin"
      set name [lindex $arguments [expr {[lsearch $arguments -name] + 1}]]
      set target "clock $name"
      set detail "[describe_objects [lindex $arguments end]], [llength [clock_sinks $name]] sinks"
    }
  }
  dict set statement kind $kind
  dict set statement target $target
  dict set statement detail $detail
  lappend described $statement
  say [format "  %-28s %-22s %-30s %s" [file tail [dict get $statement source]] $kind $target $detail]
}

#------------------------------------------------------------------------------
# Side files
#------------------------------------------------------------------------------
set rows [list [join [list layout $layout] \t] [join [list mode $mode $corner_tag] \t] \
            [join [list timed [dict size $timed_endpoints]] \t]]
set endpoint_rows [list [join {source kind endpoint applied slack_under slack_taken_back} \t]]
set number 0
foreach exception $exceptions {
  set parsed [dict get $exception parsed]
  incr number
  lappend rows [join [list exception $number [dict get $exception source] [describe_kind $parsed] \
                        [describe_points $parsed from] [describe_points $parsed to] \
                        [exception_sides $parsed] [llength [dict get $exception applied]] \
                        [llength [dict get $exception matched]] [dict get $exception worst_under] \
                        [dict get $exception worst_without] [dict get $exception family] \
                        [join [dict get $exception clocks] ,] [dict get $exception reason]] \t]
  foreach endpoint [natural_sort [dict get $exception matched]] {
    set is_applied [expr {$endpoint in [dict get $exception applied] ? "yes" : "no"}]
    set under [expr {[dict exists $exception under $endpoint] ? [worst [dict get $exception under $endpoint]] : "-"}]
    set without [expr {[dict exists $exception without $endpoint] ? [worst [dict get $exception without $endpoint]] : "-"}]
    lappend endpoint_rows [join [list [dict get $exception source] [describe_kind $parsed] $endpoint \
                                   $is_applied $under $without] \t]
  }
}
foreach statement $described {
  lappend rows [join [list statement [dict get $statement source] [dict get $statement kind] \
                        [dict get $statement target] [dict get $statement detail] \
                        [dict get $statement reason]] \t]
}
foreach overlap $overlaps {
  lappend rows [join [list overlap {*}$overlap] \t]
}
write_lines $reports_dir/exceptions_$mode.tsv $rows
write_lines $reports_dir/exceptions_${mode}_endpoints.tsv $endpoint_rows
say
say "Endpoint lists in $reports_dir/exceptions_${mode}_endpoints.tsv"
finish 0
