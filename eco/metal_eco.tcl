#==============================================================================
# metal_eco.tcl : release 2.2 change in metal on the release 2.1 block
#==============================================================================
source flow/common.tcl
source flow/joigny_te/setup.tcl
source flow/scan.tcl

set eco_dir    [flow_env FLOW_ECO_BUILD build/joigny_te_eco]
set terms_file [flow_env FLOW_ECO_TERMS $eco_dir/eco_terms.tsv]

# Layers of the change. A net that the change taps must already lie on
# these, since a touched net is routed again as a whole.
set eco_layers     M2-M4
set eco_layer_list {M1 M2 M3 M4}

set_thread_count $threads
read_timing_corners {slow fast}
read_db $build_dir/6_final.odb
read_mode_constraints
read_wire_parasitics

set block [ord::get_db_block]
set db    [ord::get_db]

#==============================================================================
# The change
#==============================================================================
# One line a spare gate: name, spare kind, inputs by pin, output. An input is
# term:NAME:POLARITY (a base net found by find_terms.py), gate:NAME (the
# output of another line), port:PORT (the output port's present value) or
# register:QN (the new register). An output is net (a new net), port:PORT
# or register:D. A port is driven by an inverter, as a port buffer would.
set recipe {
  status_low_n   nand  {A term:address_2:- B term:address_1:-}                          net
  status_offset  nor   {A gate:status_low_n B term:address_0:-}                          net
  id_low_n       nand  {A term:address_1:+ B term:address_0:-}                          net
  id_offset      nor   {A gate:id_low_n B term:address_2:-}                              net
  id_read_n      nand  {A port:ahb_rdata[8] B gate:id_offset}                            net
  id_read        inv   {A gate:id_read_n}                                                net
  data_8_n       nand  {A port:ahb_rdata[8] B gate:id_read_n}                            net
  data_8         inv   {A gate:data_8_n}                                                 port:ahb_rdata[8]
  data_9_n       nor   {A port:ahb_rdata[9] B gate:id_read}                              net
  data_9         inv   {A gate:data_9_n}                                                 port:ahb_rdata[9]
  status_read_n  nand  {A term:read_global:+ B gate:status_offset}                       net
  status_bit     nor   {A gate:status_read_n B register:QN}                              net
  data_3_n       nor   {A port:ahb_rdata[3] B gate:status_bit}                           net
  data_3         inv   {A gate:data_3_n}                                                 port:ahb_rdata[3]
  status_write_n nand  {A term:write_global:+ B gate:status_offset}                      net
  status_write   inv   {A gate:status_write_n}                                           net
  hold           aoi22 {A1 gate:status_write A2 term:write_data_3:+ B1 register:QN B2 register:QN} net
  hold_n         inv   {A gate:hold}                                                     net
  next_state     oai22 {A1 term:reset:- A2 term:error_first:- B1 term:reset:- B2 gate:hold_n} register:D
}

foreach {gate kind inputs output} $recipe {
  if {[string match port:* $output] && $kind ni {inv buf}} {
    flow_fail "$gate drives [string range $output 5 end] through a $kind, not an inverter or buffer"
  }
}

#==============================================================================
# Queries
#==============================================================================
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] ni $layers} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

proc on_eco_layers {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni $::eco_layer_list} {
      return 0
    }
  }
  return 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Where a net comes from: its driving cell, or its input port
proc net_source {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  flow_fail "net [$net getName] has no driver"
}

# A net of the hclk tree above which no clock gate stands
proc ungated_hclk {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "hclk"}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc port_buffer {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    flow_fail "no port $port"
  }
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    flow_fail "port $port has no port buffer"
  }
  return [$driver getInst]
}

#==============================================================================
# Terms
#==============================================================================
# Candidate nets of each term and polarity, kept where their wiring lies on
# the layers of the change
set candidates [dict create]
set file [open $terms_file]
gets $file header
if {$header ne "term\tpolarity\tnet\tdriver\tpin\tloads"} {
  flow_fail "$terms_file: unparsed header"
}
set dropped [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line \t] term polarity net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    flow_fail "$terms_file: no net $net_name in the block"
  }
  if {[llength [$net getBTerms]]} {
    # A port net would meet the new logic before its port buffer
    dict incr dropped $term:$polarity
  } elseif {[on_eco_layers $net]} {
    dict lappend candidates $term:$polarity $net
  } else {
    dict incr dropped $term:$polarity
  }
}
close $file

foreach {gate kind inputs output} $recipe {
  foreach {pin reference} $inputs {
    if {[string match term:* $reference]} {
      set key [string range $reference 5 end]
      if {![dict exists $candidates $key]} {
        flow_fail "no net on $eco_layers carries term $key ([expr {[dict exists $dropped $key] ? [dict get $dropped $key] : 0}] above or on a port)"
      }
    }
  }
}
dict for {key nets} $candidates {
  puts [format "Term %-18s %3d nets on %s, %d above or on a port" $key [llength $nets] $eco_layers \
          [expr {[dict exists $dropped $key] ? [dict get $dropped $key] : 0}]]
}

#==============================================================================
# New register
#==============================================================================
# Leaves of the ungated hclk tree that lie on the layers of the change and
# clock two flip-flops next to each other on the chain, over a hop wired on
# those layers
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfh* [$inst getName]]} {
    lappend spare_flops $inst
  }
}

set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [$iterm getInst]
    }
  }
  if {[llength $flops] < 2 || ![on_eco_layers $net]} {
    continue
  }
  if {![ungated_hclk $net]} {
    continue
  }
  set hops {}
  foreach flop $flops {
    set hop [[$flop findITerm QN] getNet]
    foreach iterm [$hop getITerms] {
      set next [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && $next in $flops && [on_eco_layers $hop]} {
        lappend hops [list $flop $next $hop]
      }
    }
  }
  if {![llength $hops]} {
    continue
  }
  set leaf_center [center [$driver getInst]]
  set nearest ""
  foreach spare $spare_flops {
    set reach [distance $leaf_center [center $spare]]
    if {$nearest eq "" || $reach < [lindex $nearest 0]} {
      set nearest [list $reach $net $spare $hops]
    }
  }
  puts [format "Ungated hclk leaf %-22s %2d flip-flops, %2d hops, nearest spare %s at %.2f um" \
          [$net getName] [llength $flops] [llength $hops] [[lindex $nearest 2] getName] [microns [lindex $nearest 0]]]
  if {$best eq "" || [lindex $nearest 0] < [lindex $best 0]} {
    set best $nearest
  }
}
if {$best eq ""} {
  flow_fail "no ungated hclk leaf on $eco_layers with a chain hop between its flip-flops"
}
lassign $best leaf_reach leaf_net register hops
set register_center [center $register]

# The hop nearest the register, and the nearest scan enable net on the
# layers of the change
set hop [lindex [lsort -integer -index 0 [lmap item $hops {
  list [distance $register_center [center [lindex $item 0]]] {*}$item
}]] 0]
lassign $hop hop_reach previous next hop_net

set scan_enable ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![on_eco_layers $net]} {
    continue
  }
  set reach [distance $register_center [net_source $net]]
  if {$scan_enable eq "" || $reach < [lindex $scan_enable 0]} {
    set scan_enable [list $reach $net]
  }
}
if {$scan_enable eq ""} {
  flow_fail "no scan enable net on $eco_layers"
}
set scan_enable_net [lindex $scan_enable 1]

puts [format "New register %s, %.2f um from the buffer of %s" [$register getName] [microns $leaf_reach] [$leaf_net getName]]
puts "  chain hop [$previous getName] to [$next getName] over [$hop_net getName]"
puts "  scan enable [$scan_enable_net getName]"

#==============================================================================
# Places of the gates
#==============================================================================
# Each gate aims at the mean of the pins that it connects to. A term takes
# the candidate net nearest to its gate. Gates count once they have an aim,
# so chains of gates settle over a few rounds.
proc reference_place {reference target} {
  switch -glob $reference {
    term:* {
      set best ""
      foreach net [dict get $::candidates [string range $reference 5 end]] {
        set place [net_source $net]
        if {$target eq "" || $best eq "" || [distance $place $target] < [distance [lindex $best 1] $target]} {
          set best [list $net $place]
        }
        if {$target eq ""} {
          break
        }
      }
      return $best
    }
    gate:* {
      set name [string range $reference 5 end]
      if {[dict exists $::aims $name]} {
        return [list "" [dict get $::aims $name]]
      }
      return ""
    }
    port:* {
      return [list "" [center [port_buffer [string range $reference 5 end]]]]
    }
    register:* {
      return [list "" $::register_center]
    }
    net {
      return ""
    }
    default {
      flow_fail "unknown reference $reference"
    }
  }
}

set aims [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach {gate kind inputs output} $recipe {
    set places {}
    set target [expr {[dict exists $aims $gate] ? [dict get $aims $gate] : ""}]
    foreach {pin reference} [concat $inputs [list Y $output]] {
      set found [reference_place $reference $target]
      if {$found ne ""} {
        lappend places [lindex $found 1]
      }
    }
    foreach {other other_kind other_inputs other_output} $recipe {
      if {[lsearch -exact $other_inputs gate:$gate] >= 0 && [dict exists $aims $other]} {
        lappend places [dict get $aims $other]
      }
    }
    if {[llength $places]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
      dict set aims $gate [list $x $y]
    }
  }
}

# Nearest free spare of its kind, gates in the order of the recipe
set used [dict create [$register getName] register]
set spare_of [dict create]
foreach {gate kind inputs output} $recipe {
  if {![dict exists $aims $gate]} {
    flow_fail "no aim found for $gate"
  }
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_r\\d+c\\d+_$kind\\d+\$" $name] || [dict exists $used $name]} {
      continue
    }
    set reach [distance [dict get $aims $gate] [center $inst]]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $inst]
    }
  }
  if {$best eq ""} {
    flow_fail "no free spare $kind for $gate"
  }
  lassign $best reach spare
  dict set used [$spare getName] $gate
  dict set spare_of $gate $spare
  puts [format "  %-15s %-24s %-18s %6.2f um from its aim" $gate [$spare getName] \
          [[$spare getMaster] getName] [microns $reach]]
}

#==============================================================================
# Edits
#==============================================================================
set touched [dict create]
set edits {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Spares, their tie nets and port nets are held dont_touch, which an edit
# lifts for its own connection alone
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_name "-"
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    touch $old
    set old_name [$old getName]
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $held_inst
  touch $net
  lappend ::edits [list pin "[$inst getName]/[[$iterm getMTerm] getName]" $old_name [$net getName]]
}

global_route -start_incremental

# Register: clock leaf, scan enable, and the chain spliced through it
move_pin [$register findITerm CLK] $leaf_net
move_pin [$register findITerm SE] $scan_enable_net
set register_output [odb::dbNet_create $block eco_bus_error_n]
move_pin [$register findITerm QN] $register_output
move_pin [$next findITerm SI] $register_output
move_pin [$register findITerm SI] $hop_net
lappend edits [list register [$register getName] [$leaf_net getName] [$scan_enable_net getName] \
                 [$previous getName] [$next getName]]

# Output ports: the port buffer keeps its input and drives the gate that
# now drives the port
set port_values [dict create]
foreach {gate kind inputs output} $recipe {
  foreach reference [concat $inputs [list $output]] {
    if {[string match port:* $reference] && ![dict exists $port_values $reference]} {
      set port [string range $reference 5 end]
      set buffer [port_buffer $port]
      set value [odb::dbNet_create $block "eco_[string map {[ _ ] {}} $port]"]
      set port_net [[$block findBTerm $port] getNet]
      move_pin [$buffer findITerm Y] $value
      dict set port_values $reference [list $value $port_net]
      lappend edits [list port $port [$buffer getName] [$value getName]]
    }
  }
}

# Gate outputs first, so that every gate input finds its net
set gate_net [dict create]
foreach {gate kind inputs output} $recipe {
  set spare [dict get $spare_of $gate]
  switch -glob $output {
    net        { set net [odb::dbNet_create $block "eco_$gate"] }
    port:*     { set net [lindex [dict get $port_values $output] 1] }
    register:D { set net [odb::dbNet_create $block "eco_bus_error_next"] }
  }
  dict set gate_net $gate $net
  move_pin [$spare findITerm Y] $net
  if {$output eq "register:D"} {
    move_pin [$register findITerm D] $net
  }
  lappend edits [list gate $gate [$spare getName] [[$spare getMaster] getName] [$net getName]]
}

set chosen [dict create]
foreach {gate kind inputs output} $recipe {
  set spare [dict get $spare_of $gate]
  foreach {pin reference} $inputs {
    switch -glob $reference {
      term:*     {
        set net [lindex [reference_place $reference [center $spare]] 0]
        dict set chosen "$reference [$net getName]" 1
      }
      gate:*     { set net [dict get $gate_net [string range $reference 5 end]] }
      port:*     { set net [lindex [dict get $port_values $reference] 0] }
      register:QN { set net $register_output }
    }
    move_pin [$spare findITerm $pin] $net
  }
}
foreach key [lsort [dict keys $chosen]] {
  lassign $key reference name
  puts "  $reference on $name"
  lappend edits [list term $reference $name]
}

# No used spare may keep an input on a tie net
foreach gate [dict keys $spare_of] {
  set spare [dict get $spare_of $gate]
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [regexp {^spare_r\d+c\d+_(lo|hi)$} [$net getName]])} {
      flow_fail "[$spare getName]/[[$iterm getMTerm] getName] of $gate is left on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}

#==============================================================================
# Routing
#==============================================================================
# Only the touched nets are routed, on the layers of the change. Every other
# net is held, so that its wiring stays as it is.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set touched_nets [dict values $touched]
puts "Metal ECO routing: [llength $touched_nets] nets on $eco_layers, [llength $held_nets] held"
set_net_routing -layers $eco_layers [get_nets [lmap net $touched_nets {$net getName}]]

global_route -end_incremental
detailed_route -output_drc $eco_dir/eco_drc.rpt -verbose 1
foreach net $held_nets {
  $net setDoNotTouch 0
}
set violations [router_violations $eco_dir/eco_drc.rpt]
set routed [design_is_routed -verbose]
set faults [check_wiring]
puts "Router violations: $violations"
puts "Every net routed: [expr {$routed ? "yes" : "no"}]"
puts "Wiring faults: $faults"

#==============================================================================
# Edit list
#==============================================================================
set file [open $eco_dir/eco_edits.tsv w]
foreach edit $edits {
  puts $file [join $edit \t]
}
close $file
set file [open $eco_dir/eco_nets.txt w]
puts $file [join [natural_sort [dict keys $touched]] \n]
close $file

write_db $eco_dir/6_final.odb

#==============================================================================
# Timing of the change
#==============================================================================
extract_parasitics -ext_model_file $rc_rules
foreach corner {slow fast} {
  write_spef $eco_dir/6_final_$corner.spef
}
read_spef $eco_dir/6_final_slow.spef
report_scene_slack "Metal ECO final"
foreach pin [list "[$register getName]/D" "[$register getName]/SI" "[$next getName]/SI"] {
  puts [format "Metal ECO final, %-32s setup %8.1f ps, hold %8.1f ps" $pin \
          [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}
foreach port {ahb_rdata[3] ahb_rdata[8] ahb_rdata[9]} {
  puts [format "Metal ECO final, %-32s setup %8.1f ps, hold %8.1f ps" $port \
          [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_placed_timing $setup_goal

#==============================================================================
# Database and views
#==============================================================================
# The chain files come first, since the shift check takes a netlist only
# when it is newer than them
write_scan_chains $eco_dir/scan_chains.tsv $eco_dir/scan_order.tsv
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $eco_dir/6_final.lef
write_sdc -mode func  $eco_dir/6_final.sdc
write_sdc -mode shift $eco_dir/6_final_shift.sdc

exec $python flow/merge_gds.py --def $eco_dir/6_final.def --tech $layout_tech \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$cell_gds \
  --allow-empty $empty_cells --output $eco_dir/6_final.gds >@ stdout 2>@ stderr

# A stage with router violations, open nets or wiring faults is not handed on
if {$violations > 0 || !$routed || $faults > 0} {
  flow_fail "the metal ECO left $violations router violations, $faults wiring faults, routed $routed"
}
