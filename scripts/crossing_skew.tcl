#==============================================================================
# crossing_skew.tcl : clock skew at the crossings of the core_clk family
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]

set corner      [flow_env FLOW_CORNER     slow]
set bound       [flow_env FLOW_SKEW_BOUND 60]
set reports_dir [flow_env FLOW_REPORTS    $build_dir/reports]
set layout_name [flow_env FLOW_LAYOUT     ""]
set corners     [flow_env FLOW_CORNERS    "slow fast"]
set db_file     $build_dir/6_final.odb
set spef_file   [flow_env FLOW_SPEF       $build_dir/6_final_$corner.spef]

set family      {core_clk enc_clk atb_clk}
set directions  {core_clk enc_clk  core_clk atb_clk  enc_clk core_clk
                 enc_clk atb_clk   atb_clk core_clk  atb_clk enc_clk}
set corner_tags {slow SS typical TT fast FF}
set every_path  100000000
set window_label "window of all crossing pins"

#------------------------------------------------------------------------------
# Output
#------------------------------------------------------------------------------
file mkdir $reports_dir
if {$corner eq "summary"} {
  set tag summary
} elseif {[dict exists $corner_tags $corner]} {
  set tag [dict get $corner_tags $corner]
} else {
  set tag $corner
}
set report_file $reports_dir/crossing_skew_$tag.rpt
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

proc skew_fail {message} {
  say "CROSSING-SKEW FAIL: $message"
  write_lines $::report_file $::report_lines
  exit 1
}

if {![string is double -strict $bound] || $bound <= 0} {
  skew_fail "the bound '$bound' is not a positive number of ps"
}
if {$corner ne "summary" && ![dict exists $corner_tags $corner]} {
  skew_fail "unknown corner $corner"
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

# Register clock pins are named by their instance, SRAM pins in full
proc short_pin {name} {
  if {[string match */CLK $name]} {
    return [string range $name 0 end-4]
  }
  return $name
}

#==============================================================================
# Summary of the corners
#==============================================================================
proc read_corner_table {tag} {
  set file $::reports_dir/crossing_skew_$tag.tsv
  if {![file readable $file]} {
    skew_fail "cannot read $file"
  }
  set handle [open $file]
  set rows {}
  foreach line [split [string trimright [read $handle] \n] \n] {
    set fields [split $line \t]
    set widths {layout 2 corner 3 line 15 left 3}
    set type [lindex $fields 0]
    if {![dict exists $widths $type] || [llength $fields] != [dict get $widths $type]} {
      close $handle
      skew_fail "unparsed line in $file: $line"
    }
    lappend rows $fields
  }
  close $handle
  return $rows
}

if {$corner eq "summary"} {
  set layout ""
  set tags {}
  set lines [dict create]
  set left_out [dict create]
  set misses 0
  foreach each $corners {
    if {![dict exists $corner_tags $each]} {
      skew_fail "unknown corner $each"
    }
    set each_tag [dict get $corner_tags $each]
    lappend tags $each_tag
    foreach row [read_corner_table $each_tag] {
      switch [lindex $row 0] {
        layout {
          if {$layout ne "" && $layout ne [lindex $row 1]} {
            skew_fail "the corners were read from different layouts: $layout, [lindex $row 1]"
          }
          set layout [lindex $row 1]
        }
        left {
          dict set left_out [lindex $row 2] [lindex $row 1]
        }
        line {
          set label [lindex $row 1]
          dict set lines $label $each_tag [lrange $row 2 end]
          if {[lindex $row 11] ne "met"} {
            incr misses
          }
        }
      }
    }
  }
  if {[dict size $lines] == 0} {
    skew_fail "no crossing in the corner reports"
  }

  say "Crossing skew of layout $layout, corners [join $tags {, }], bound $bound ps"
  say
  say [format "  %-42s %-6s %6s %9s %9s %9s %-8s %-8s" crossing corner pairs min max worst result basis]
  set table {}
  set short [lindex $layout 0]
  set window_parts {}
  dict for {label by_corner} $lines {
    set cells [list $label]
    lappend cells [lindex [dict get $by_corner [lindex $tags 0]] 2]
    set missed {}
    foreach each_tag $tags {
      if {![dict exists $by_corner $each_tag]} {
        skew_fail "$label is missing at $each_tag"
      }
      lassign [dict get $by_corner $each_tag] from to pairs launch capture low high worst limit result basis \
        worst_launch worst_capture
      say [format "  %-42s %-6s %6s %9s %9s %9s %-8s %-8s" $label $each_tag $pairs $low $high $worst \
             $result $basis]
      if {$label eq $window_label} {
        say [format "  %-42s %-6s earliest %s, latest %s" "" "" [short_pin $worst_launch] [short_pin $worst_capture]]
        lappend window_parts "between $low and $high ps at $each_tag, a window of $worst ps"
        set window_pins $pairs
        continue
      }
      say [format "  %-42s %-6s worst pair %s to %s" "" "" [short_pin $worst_launch] [short_pin $worst_capture]]
      lappend cells "$worst ($low to $high)"
      if {$result ne "met"} {
        lappend missed $each_tag
      }
      if {$each_tag eq [lindex $tags 0]} {
        set worst_pair "[short_pin $worst_launch]\n[short_pin $worst_capture]"
        set first_basis $basis
      }
    }
    if {$label eq $window_label} {
      continue
    }
    set verdict [expr {$missed eq {} ? "met" : "missed at [join $missed {, }]"}]
    lappend cells $worst_pair $verdict [expr {$first_basis eq "estimate" ? "yes" : "no"}]
    lappend table $cells
  }

  set header [list Crossing Pairs]
  foreach each_tag $tags {
    lappend header "Skew, $short $each_tag (ps)"
  }
  lappend header "Worst pair at [lindex $tags 0]" Result Estimate
  set rst [wrap "The skew of each crossing of layout $short is listed below against the bound of\
    [format %g $bound] ps. Latency counts from the core_clk port as the mean of early and late arrival.\
    Each figure is the worst capture latency less launch latency over the register pairs of that\
    direction, and the range of all its pairs follows in parentheses. An estimate rests on the\
    typical-only timing view of the SRAM." 76]
  lappend rst ""
  lappend rst {*}[rst_table $header $table]
  if {$window_parts ne {}} {
    lappend rst "" {*}[wrap "The $window_pins clock pins of these pairs arrive [join $window_parts {, and }]." 76]
  }
  dict for {endpoint direction} $left_out {
    lappend rst "" {*}[wrap "The end ``$endpoint`` of $direction has no launch register of the family\
      behind it and is left out." 76]
  }
  write_lines $reports_dir/crossing_skew_handoff.rst $rst

  say
  if {$misses} {
    skew_fail "crossing figures over [format %g $bound] ps: $misses"
  }
  say "CROSSING-SKEW PASS: every crossing within [format %g $bound] ps at [join $tags {, }]"
  write_lines $report_file $report_lines
  exit 0
}

#==============================================================================
# Design at one corner
#==============================================================================
foreach file [list $db_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    skew_fail "cannot read $file"
  }
}
set hash [string range [lindex [exec sha256sum $db_file] 0] 0 11]
set layout [expr {$layout_name eq "" ? "6_final.odb $hash" : "$layout_name (6_final.odb $hash)"}]

set_thread_count $threads
read_timing_corners [list $corner]
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef_file
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Sinks and their latency
#------------------------------------------------------------------------------

# Sink pin of each instance for each clock of the family
set sinks [dict create]
foreach clock $family {
  foreach pin [clock_sinks $clock] {
    dict set sinks $clock [get_full_name [$pin instance]] $pin
  }
  if {![dict exists $sinks $clock]} {
    skew_fail "$clock has no sinks"
  }
}

proc is_macro {instance} {
  set found [$::block findInst $instance]
  return [expr {$found ne "NULL" && [[$found getMaster] isBlock]}]
}

# Nets that reach an SRAM clock pin. Arrivals on them rest on the SRAM's
# typical pin load at every corner.
set sram_nets [dict create]
foreach clock $family {
  dict for {instance pin} [dict get $sinks $clock] {
    if {[is_macro $instance]} {
      dict set sram_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}

proc rests_on_sram {pin} {
  if {[is_macro [get_full_name [$pin instance]]]} {
    return 1
  }
  return [dict exists $::sram_nets [get_full_name [get_nets -of_objects $pin]]]
}

# Rising arrival of a clock at a pin from the core_clk port, midway between
# early and late so that the derates cancel. Every line of the timer's
# report must read as one clock edge.
set latencies [dict create]
proc clock_arrival {pin clock} {
  set name [get_full_name $pin]
  if {[dict exists $::latencies $clock $name]} {
    return [dict get $::latencies $clock $name]
  }
  sta::with_output_to_variable text {report_arrival -scene $::corner -digits 3 $pin}
  set found ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> reaching edge early late]} {
      skew_fail "unparsed arrival at $name: $line"
    }
    if {$reaching ne $clock || $edge ne "^" || $found ne ""} {
      continue
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      skew_fail "no rising arrival of $clock at $name: $line"
    }
    set found [expr {($early + $late) / 2.0}]
  }
  if {$found eq ""} {
    skew_fail "$clock does not reach $name"
  }
  dict set ::latencies $clock $name $found
  return $found
}

#------------------------------------------------------------------------------
# Register pairs of each direction
#------------------------------------------------------------------------------

# Every timed path from one clock to the other ends on a capture pin, and the
# start points behind that pin on another sink of the launch clock give the
# pairs. A pair counts only when the timer finds a path between them.
proc crossing_pairs {from to} {
  set pairs [dict create]
  set other_ends {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                 -group_path_count $::every_path -endpoint_path_count 1] {
    set data_pin [$end pin]
    set capture_instance [get_full_name [$data_pin instance]]
    if {![dict exists $::sinks $to $capture_instance]} {
      lappend other_ends [get_full_name $data_pin]
      continue
    }
    set capture [dict get $::sinks $to $capture_instance]
    set launched 0
    foreach start [get_fanin -to $data_pin -startpoints_only -trace_arcs enabled] {
      if {![regexp {^(.*)/[^/]+$} [get_full_name $start] -> launch_instance]
          || ![dict exists $::sinks $from $launch_instance]} {
        continue
      }
      set launch [dict get $::sinks $from $launch_instance]
      if {[find_timing_paths -from $launch -to $data_pin -path_delay max -group_path_count 1] eq {}} {
        continue
      }
      dict set pairs "[get_full_name $launch] [get_full_name $capture]" [list $launch $capture]
      set launched 1
    }
    if {!$launched} {
      lappend other_ends [get_full_name $data_pin]
    }
  }
  return [list $pairs $other_ends]
}

# Skew of each pair as capture latency less launch latency, with the range,
# the worst by size and whether any figure rests on the SRAM view
proc judge_pairs {label from to pairs} {
  set low ""
  set high ""
  set worst ""
  set worst_pair {}
  set launches {}
  set captures {}
  set estimate 0
  foreach {key pins} $pairs {
    lassign $pins launch capture
    set skew [expr {[clock_arrival $capture $to] - [clock_arrival $launch $from]}]
    set on_sram [expr {[rests_on_sram $launch] || [rests_on_sram $capture]}]
    lappend ::pair_rows [join [list $label [get_full_name $launch] [get_full_name $capture] \
                                 [format %.1f [clock_arrival $launch $from]] \
                                 [format %.1f [clock_arrival $capture $to]] [format %.1f $skew] \
                                 [expr {$on_sram ? "estimate" : "cells"}]] \t]
    set estimate [expr {$estimate || $on_sram}]
    dict set launches [get_full_name $launch] 1
    dict set captures [get_full_name $capture] 1
    if {$low eq "" || $skew < $low} { set low $skew }
    if {$high eq "" || $skew > $high} { set high $skew }
    if {$worst eq "" || abs($skew) > abs($worst)} {
      set worst $skew
      set worst_pair [list [get_full_name $launch] [get_full_name $capture]]
    }
  }
  if {$worst eq ""} {
    lappend ::failures "$label has no register pairs"
    return [list $label $from $to 0 0 0 - - - $::bound missed - - -]
  }
  set result met
  if {abs($worst) > $::bound} {
    set result missed
    lappend ::failures [format "%s: %.1f ps from %s to %s" $label $worst {*}$worst_pair]
  }
  return [list $label $from $to [expr {[llength $pairs] / 2}] [dict size $launches] [dict size $captures] \
            [format %.1f $low] [format %.1f $high] [format %.1f $worst] [format %g $::bound] $result \
            [expr {$estimate ? "estimate" : "cells"}] {*}$worst_pair]
}

set failures {}
set pair_rows [list [join {crossing launch capture launch_ps capture_ps skew_ps basis} \t]]
set results {}
set left_out {}
foreach {from to} $directions {
  lassign [crossing_pairs $from $to] pairs other_ends
  set cells {}
  set srams {}
  dict for {key pins} $pairs {
    if {[rests_on_sram [lindex $pins 0]] || [rests_on_sram [lindex $pins 1]]} {
      lappend srams $key $pins
    } else {
      lappend cells $key $pins
    }
  }
  lappend results [judge_pairs "$from to $to" $from $to $cells]
  if {$srams ne {}} {
    lappend results [judge_pairs "$from to $to SRAM" $from $to $srams]
  }
  foreach name $other_ends {
    lappend left_out [list "$from to $to" $name]
  }
}

# The FIFO rows cross from enc_clk to atb_clk inside each SRAM, from its
# write clock pin to its read clock pin
set rows {}
dict for {instance write_pin} [dict get $sinks enc_clk] {
  if {[is_macro $instance] && [dict exists $sinks atb_clk $instance]} {
    lappend rows "$instance rows" [list $write_pin [dict get $sinks atb_clk $instance]]
  }
}
lappend results [judge_pairs "enc_clk to atb_clk, SRAM wclk to rclk" enc_clk atb_clk $rows]

# Window of every crossing pin and SRAM clock pin of the three trees
set window [dict create]
foreach row [lrange $pair_rows 1 end] {
  lassign [split $row \t] label launch capture launch_ps capture_ps
  dict set window $launch $launch_ps
  dict set window $capture $capture_ps
}
if {[dict size $window] == 0} {
  skew_fail "no crossing pins at all"
}
set ranked [lsort -real -stride 2 -index 1 $window]
set spread [expr {[lindex $ranked end] - [lindex $ranked 1]}]
set window_result met
if {$spread > $bound} {
  set window_result missed
  lappend failures [format "window of the crossing pins: %.1f ps" $spread]
}
lappend results [list $window_label - - [dict size $window] - - \
                   [format %.1f [lindex $ranked 1]] [format %.1f [lindex $ranked end]] \
                   [format %.1f $spread] [format %g $bound] $window_result estimate \
                   [lindex $ranked 0] [lindex $ranked end-1]]

#==============================================================================
# Report
#==============================================================================
say "Crossing skew of layout $layout at $tag, bound [format %g $bound] ps"
say "  latency from the core_clk port, mean of early and late; skew is capture less launch"
say "  parasitics $spef_file"
say
say [format "  %-38s %6s %7s %8s %8s %8s %8s %6s  %-7s %-8s" crossing pairs launch capture \
       min max worst bound result basis]
foreach result $results {
  lassign $result label from to pairs launches captures low high worst limit verdict basis
  say [format "  %-38s %6s %7s %8s %8s %8s %8s %6s  %-7s %-8s" $label $pairs $launches $captures \
         $low $high $worst $limit $verdict $basis]
}
say
say "Worst pair of each crossing (ps)"
foreach result $results {
  lassign $result label from to pairs launches captures low high worst limit verdict basis \
    worst_launch worst_capture
  say [format "  %-38s %8s  %s to %s" $label $worst $worst_launch $worst_capture]
}
say
say [format "Window of the %d crossing and SRAM clock pins: %.1f to %.1f ps, spread %.1f ps, %s" \
       [dict size $window] [lindex $ranked 1] [lindex $ranked end] $spread $window_result]
say "  earliest [lindex $ranked 0], latest [lindex $ranked end-1]"
say
say "Crossing ends left out, with no launch sink of the family behind them"
if {$left_out eq {}} {
  say "  none"
}
foreach line $left_out {
  say "  [join $line {: }]"
}
say
say "'estimate' marks figures with a pin on an SRAM or on a net that reaches one,"
say "whose arrival rests on the SRAM's typical-only timing view."

set rows [list [join [list layout $layout] \t] [join [list corner $corner $tag] \t]]
foreach result $results {
  lappend rows [join [list line {*}$result] \t]
}
foreach line $left_out {
  lappend rows [join [list left {*}$line] \t]
}
write_lines $reports_dir/crossing_skew_$tag.tsv $rows
write_lines $reports_dir/crossing_skew_${tag}_pairs.tsv $pair_rows

say
if {$failures ne {}} {
  foreach failure $failures {
    say "  over or empty: $failure"
  }
  skew_fail "crossing figures missed or empty at $tag: [llength $failures]"
}
say "CROSSING-SKEW PASS: every crossing within [format %g $bound] ps at $tag"
write_lines $report_file $report_lines
