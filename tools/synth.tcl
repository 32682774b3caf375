# ============================================================================
# synth.tcl : Joigny-TE synthesis at the ASAP7 slow corner
# ============================================================================

# Arguments: output folder, RTL file list, threads, and a top and SDC for trials
lassign $argv out_dir file_list threads top sdc_file
set root [file normalize [file join [file dirname [info script]] ..]]
if {$top eq ""} { set top joigny_te }
if {$sdc_file eq ""} { set sdc_file [file join $root constraints joigny_te.sdc] }

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT comes first, so it sets the units (ps, fF), and it is the only flavour
# read with flip-flops. SLVT adds faster logic only. The SRAM comes last.
read_liberty [list \
    $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
read_liberty [list \
    $nldm/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]
read_liberty $nldm/fakeregfile_128x64.lib

# The platform's small drives stay barred. Flip-flops map to DFFHQNx1..x3,
# whose scan twins SDFHx1..x3 are swapped in after the floorplan, so DFFHQx4
# (Q only, no twin), the scan cells themselves, the reset and falling-edge
# flops and the latches are barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* SDF* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources {}
set include_dirs {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
            lappend include_dirs $dir
        } else {
            lappend sources $word
        }
    }
}
close $list_file

set read_options {}
foreach dir $include_dirs { lappend read_options -include $dir }

# Sizing defines of a derivative, NAME=VALUE words
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend read_options -define $define }
}
read_rtl -top $top {*}$read_options {*}$sources

# Registers keep the names, count and polarity of the RTL, for the rtl check
# of sign-off and for the equivalence proof. The C5 address copies are equal
# registers by design and would otherwise be joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit borders kept only for the census by unit (make synth_units)
set keep_units [expr {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)}]
if {$keep_units} { set_keep_hierarchy -all }

link_design

# Cells that the RTL instantiates (clock gates and SRAMs) stay as placed,
# including a clock gate that is always open.
set placed_cells [get_cells -quiet -filter {liberty_cell != ""}]
if {[llength $placed_cells]} { set_dont_touch $placed_cells }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the port registers, and
# the layout balances the three family trees at their crossings, so clocks
# are ideal here. Without this the estimate takes the tree depth off every
# output budget and adds clock gate latency to the divided clocks.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file mkdir $out_dir
synthesize -stages [file join $out_dir stages]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist [file join $out_dir $top.v]
write_register_record [file join $out_dir registers.tsv]
write_reference [file join $out_dir reference.v]

report_results                 > [file join $out_dir results.txt]
report_cell_usage {*}[expr {$keep_units ? {} : {-flat}}] > [file join $out_dir cells.txt]
report_design_area             > [file join $out_dir area.txt]
report_estimate                > [file join $out_dir estimate.txt]
report_checks -path_count 20   > [file join $out_dir timing.txt]
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to $clock -path_count 5 > [file join $out_dir timing_$name.txt]
}

# Threshold mix
set total 0
set slvt 0
foreach cell [get_cells *] {
    incr total
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
}
set vt_file [open [file join $out_dir vt.txt] w]
puts $vt_file [format "instances %d\nslvt      %d\nslvt_pct  %.1f" $total $slvt [expr {100.0 * $slvt / max($total, 1)}]]
close $vt_file
