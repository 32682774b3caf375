#==============================================================================
# floorplan.tcl : joigny_te_lite outline, macros, pins, grid and scan swap
#==============================================================================
source flow/common.tcl
source flow/joigny_te_lite/setup.tcl
source flow/scan.tcl

set_thread_count $threads
read_physical
read_timing_libraries slow
read_verilog $netlist
link_design $design
apply_dont_use
set block [ord::get_db_block]

#==============================================================================
# Outline
#==============================================================================

# A rectangle of 3:2 whose core holds the routed estimate of the cells and
# the macros at the planned utilization. The width rounds up to the outline
# step, so the core is never under its need.
lassign [cell_and_macro_area] cell_area macro_area
set routed_area [expr {$cell_area * $growth}]
set core_need   [expr {($routed_area + $macro_area) / ($utilization / 100.0)}]

# (w - 2m)(w / a - 2m) = need, solved for w
set margin2 [expr {2 * $core_margin}]
set b       [expr {-$margin2 * (1.0 + 1.0 / $aspect)}]
set c       [expr {$margin2 * $margin2 - $core_need}]
set width   [expr {(-$b + sqrt($b * $b - 4.0 * $c / $aspect)) / (2.0 / $aspect)}]
set width   [snap_up $width $outline_step]
# A frozen outline has only to hold the estimate under the top of the
# utilization band, since a later netlist cannot move it
if {[info exists frozen_width]} {
  set width     $frozen_width
  set core_need [expr {($routed_area + $macro_area) / ($utilization_limit / 100.0)}]
}
set height  [expr {round($width / $aspect / 0.001) * 0.001}]
set core_rect [expr {($width - $margin2) * ($height - $margin2)}]
if {$core_rect < $core_need} {
  flow_fail [format "the core of %.1f um2 is under the %.1f um2 needed" $core_rect $core_need]
}

puts "Outline derivation"
puts [format "  %-40s %10.1f um2" "synthesized cell area" $cell_area]
puts [format "  %-40s %10.2f" "growth for scan, hold, taps and trees" $growth]
puts [format "  %-40s %10.1f um2" "routed cell area" $routed_area]
puts [format "  %-40s %10.1f um2" "macro area" $macro_area]
puts [format "  %-40s %10.1f %%" "utilization over the core" $utilization]
puts [format "  %-40s %10.1f um2" "core needed" $core_need]
puts [format "  %-40s %10.2f x %.2f um" "die W x H" $width $height]
puts [format "  %-40s %10.1f um2" "core" $core_rect]
puts [format "  %-40s %10.1f %%" "utilization at the routed estimate" \
        [expr {100.0 * ($routed_area + $macro_area) / $core_rect}]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $track_script

set core_right [expr {$width - $core_margin}]
set core_top   [expr {$height - $core_margin}]

#==============================================================================
# FIFO macros
#==============================================================================

# Eight macros, word w in bank w mod 4. The two macros of a bank are told
# apart by name (bytes 0 to 7, then 8 to 15), and banks by index.
set macros [instances_of_master $macro_master]
if {[llength $macros] != $macro_count} {
  flow_fail "found [llength $macros] $macro_master instances, expected $macro_count"
}
set halves {}
foreach pattern $macro_halves {
  set names {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $macro_count / 2} {
    flow_fail "[llength $names] macros match $pattern, expected [expr {$macro_count / 2}]"
  }
  lappend halves [natural_sort $names]
}

set master       [[ord::get_db] findMaster $macro_master]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set bank_width   [expr {2 * $macro_width + $pin_channel}]
set banks_east   [expr {$core_right - $atb_channel}]
set banks_north  $core_top
set bank_count   [expr {$macro_count / 2}]

switch -- $bank_arrangement {
  block   { set columns 2 }
  row     { set columns $bank_count }
  default { flow_fail "unknown bank arrangement $bank_arrangement" }
}
set rows [expr {$bank_count / $columns}]

# Banks fill rows from the north edge down, west to east. Each bank has
# bytes 0 to 7 on the west (MY, pins east) and bytes 8 to 15 on the east
# (R0, pins west), facing one channel. Rows stand on the M4 track pitch so
# that every macro pin meets a track.
puts "Macro placement, banks as $bank_arrangement: $rows x $columns"
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set low    [lindex $halves 0 $bank]
  set high   [lindex $halves 1 $bank]
  set row    [expr {$bank / $columns}]
  set column [expr {$bank % $columns}]
  set bank_x [expr {$banks_east - ($columns - $column) * $bank_width - ($columns - 1 - $column) * $bank_gap}]
  set bank_x [snap_down $bank_x 0.054]
  set y      [expr {$banks_north - ($row + 1) * $macro_height - $row * $macro_row_gap}]
  set y      [snap_down $y 0.048]
  set east_x [expr {$bank_x + $macro_width + $pin_channel}]

  foreach name [list $low $high] x [list $bank_x $east_x] orient $macro_orients bytes {0-7 8-15} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "  bank %d bytes %-5s %-3s %8.3f %8.3f  %s" $bank $bytes $orient $x $y $name]
  }

  # Keep the pin channel for the SRAM input hold buffers
  create_blockage -soft -region [list \
    [expr {$bank_x + $macro_width + $macro_halo}] $y \
    [expr {$east_x - $macro_halo}] [expr {$y + $macro_height}]]
}

#==============================================================================
# Pins
#==============================================================================

# Retire bundle and clock control along the middle of the south edge, the
# clock in the middle of the bundle
set retire [ports_matching $south_pins]
set middle [expr {[llength $retire] / 2}]
set south [concat [lrange $retire 0 [expr {$middle - 1}]] \
                  [ports_matching $clock_pins] \
                  [lrange $retire $middle end]]
spread_pins $south $pins_vertical south 0 \
  [expr {$width * [lindex $south_span 0]}] [expr {$width * [lindex $south_span 1]}]

# ATB and the divider phase on the east edge beside the FIFO, the timestamp
# at its south end
spread_pins [ports_matching $east_pins] $pins_horizontal east $width \
  [expr {$height * [lindex $east_span 0]}] [expr {$height * [lindex $east_span 1]}]
spread_pins [ports_matching $timestamp_pins] $pins_horizontal east $width \
  [expr {$height * [lindex $timestamp_span 0]}] [expr {$height * [lindex $timestamp_span 1]}]

# AHB-Lite on the west edge, scan at its south end
spread_pins [ports_matching $west_pins] $pins_horizontal west 0 \
  [expr {$height * [lindex $west_span 0]}] [expr {$height * [lindex $west_span 1]}]
spread_pins [ports_matching $scan_pins] $pins_horizontal west 0 \
  [expr {$height * [lindex $scan_span 0]}] [expr {$height * [lindex $scan_span 1]}]

set placed 0
foreach bterm [$block getBTerms] {
  if {![is_supply_port $bterm] && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
puts "Pins placed: $placed"

#==============================================================================
# Taps
#==============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows beside the macros are short. Every site must lie within the kit's
# tap distance of a tap in its own row, endcaps included.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set worst 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $taps_by_row [$box yMin]]} {
    flow_fail "row [$row getName] has no tap"
  }
  set edges [list [$box xMin]]
  foreach x [lsort -integer [dict get $taps_by_row [$box yMin]]] {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      lappend edges $x $x
    }
  }
  lappend edges [$box xMax]
  if {[llength $edges] == 2} {
    flow_fail "row [$row getName] has no tap"
  }
  foreach {left right} $edges {
    set reach [expr {($left == [$box xMin] || $right == [$box xMax]) ? $right - $left : ($right - $left) / 2}]
    set worst [expr {max($worst, $reach)}]
  }
}
puts [format "Farthest site from a tap: %.2f um (limit %.1f um)" [microns $worst] $tap_limit]
if {[microns $worst] > $tap_limit} {
  flow_fail "a site lies beyond the tap distance"
}

#==============================================================================
# Power grid
#==============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps, M7 straps, and M8 and M9 straps that carry the
# block pins. Straps of the two nets alternate at half a pitch. M6 and M8 both
# run east-west and each M8 strap lies over an M6 strap of its own net. They
# meet only through the M7 straps, because a via along the whole overlap of
# two parallel straps leaves an M7 bar wider than the kit allows.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach name {strap_m5 strap_m6 strap_m7 strap_m9} {
  dict set $name spacing [expr {[dict get [set $name] pitch] / 2 - [dict get [set $name] width]}]
}
set m6_pitch [dict get $strap_m6 pitch]
dict set strap_m8 spacing [expr {$m6_pitch / 2 - [dict get $strap_m8 width]}]
dict set strap_m8 offset [expr {[dict get $strap_m6 offset] + [dict get $strap_m6 width] / 2 \
                                + $m6_pitch - [dict get $strap_m8 width] / 2}]
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The M5 straps cross the macros, whose supply pins run on M4
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

#==============================================================================
# Scan swap
#==============================================================================
swap_scan_flops
global_connect

#==============================================================================
# Save
#==============================================================================
lassign [cell_and_macro_area] cell_area macro_area
puts [format "Floorplan utilization over the core: %.1f %% (cells %.1f um2, macros %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_rect}] $cell_area $macro_area]
write_db $build_dir/2_floorplan.odb
