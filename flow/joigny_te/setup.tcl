#==============================================================================
# setup.tcl : joigny_te block settings
#==============================================================================

#------------------------------------------------------------------------------
# Design and run
#------------------------------------------------------------------------------
set design       joigny_te
set build_dir    [flow_env FLOW_BUILD   build/joigny_te]
set netlist      [flow_env FLOW_NETLIST $build_dir/synth/joigny_te.v]
set sdc_file     [flow_env FLOW_SDC     constraints/joigny_te.sdc]
set test_modes   [dict create \
                    shift   [file join [file dirname $sdc_file] joigny_te_shift.sdc] \
                    capture [file join [file dirname $sdc_file] joigny_te_capture.sdc]]
set threads      [flow_env FLOW_THREADS 8]

#------------------------------------------------------------------------------
# Kit
#------------------------------------------------------------------------------
set platform     $::env(FLOW_HOME)/platforms/asap7
set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
                    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
# The kit's register file LEF runs its M4 supply pins to 24 nm from the
# signal pins, under the 72 nm that wide M4 needs. The flow reads a run-time
# copy with those pins 48 nm shorter at each end, as in the kit's 64x64 file.
set macro_lefs   [list [flow_env FLOW_MACRO_LEF $platform/lef/fakeregfile_128x64.lef]]
set rc_script    $platform/setRC.tcl
set track_script $platform/openRoad/make_tracks.tcl
set site         asap7sc7p5t
set supply       0.63

# Liberty by corner, LVT and SLVT, the macro last
set lib_dir      $platform/lib/NLDM
set macro_lib    [flow_env FLOW_MACRO_LIB $lib_dir/fakeregfile_128x64.lib]
set liberty      [dict create]
foreach {corner tag} {slow SS typical TT fast FF} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  lappend files $macro_lib
  dict set liberty $corner $files
}

# Cells kept out of repair. The hold buffers (HB*) serve hold repair alone,
# chiefly at the SRAM inputs.
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set hold_cells   {HB*xp67_ASAP7_75t_*}
set tap_master   TAPCELL_ASAP7_75t_L

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------
set utilization  62.0
# Growth from the synthesized to the routed cell area, as measured on the
# routed trial r5 (12035 um2 against 10165 um2)
set growth       1.19
set aspect       2.0
set notch_width  0.40
set notch_height 0.45
set core_margin  1.08
# Width frozen at RTL freeze (block specification, section 13.1), a whole
# number of 0.54 um steps, one row of height at 2:1, so that the core holds
# whole rows and whole sites. The notch edges move by a site and a row.
set frozen_width 259.74
set outline_step 0.54
set notch_step_x 0.054
set notch_step_y 0.27

#------------------------------------------------------------------------------
# FIFO macros
#------------------------------------------------------------------------------
set macro_master     fakeregfile_128x64
set macro_count      16
set macro_halves     {*.u_low.* *.u_high.*}
set macro_halo       0.5
set pin_channel      8.0
set bank_gap         1.0
set macro_row_gap    8.64
set atb_channel      8.64
set macro_orients    {MY R0}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------
set pin_depth        0.288
set notch_pin_gap    0.1
set signal_layers    M2-M7
set pins_horizontal  M4
set pins_vertical    M5
set south_pins       {rt_*}
set clock_pins       {core_clk clk_align core_rst_n}
set south_span       {0.25 0.75}
set notch_west_pins  {atb_* clk_phase*}
set notch_south_pins {ts_value*}
set west_pins        {ahb_* hclk}
set west_span        {0.35 0.90}
set scan_pins        {scan_*}
set scan_span        {0.03 0.22}

#------------------------------------------------------------------------------
# Taps and power grid
#------------------------------------------------------------------------------
set tap_distance     25
set tap_limit        30
set strap_m5         {width 0.12  pitch 2.7  offset 0.3}
set strap_m6         {width 0.288 pitch 5.4  offset 0.513}
set strap_m7         {width 0.544 pitch 10.8  offset 1.3}
set strap_m8         {width 1.6   pitch 10.8}
set strap_m9         {width 1.6   pitch 10.8 offset 4.0}
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3
set cut_pitch_m6_m7  {0.08 0.08}
set cut_pitch_m8_m9  0.114

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_flops       {*.stage1_q* *.stage2_q*}
set hclk_root        hclk
set sync_clocks      {core_clk enc_clk atb_clk}
set sync_chains      7
set hclk_chain       7

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------
set place_density    0.62
set port_buffer      BUFx2_ASAP7_75t_L
set setup_goal       {core_clk -31 enc_clk -62 atb_clk -125 hclk -250}

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------
set spare_pitch      15.0
set spare_reach      5.0
set spare_limit      20.0
set spare_legal_room 2.5
set spare_flavor     ASAP7_75t_L
set spare_cells      {sdfh  SDFHx1   2  icg   ICGx1    1  nand  NAND2x1  2  nor   NOR2x1   2
                      aoi22 AOI22xp5 1  oai22 OAI22xp5 1  xor   XOR2xp5  1  inv   INVx2    2
                      buf   BUFx4    1  tielo TIELOx1  1  tiehi TIEHIx1  1}

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------
set divided_clocks    {enc_clk atb_clk}
set gate_inset        4.0
set clock_layer       M5
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                       BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set tree_skew         30
# Leaf slew at SS that the tree builder aims at. Its own aim of 32 ps took
# half as many leaf buffers again and 35 ps more insertion on the release 4.2
# placements; the trees of releases 3.0 and 4.0 reached 39 ps.
set tree_slew         40
set hclk_launch_sinks u_regs.*
set hclk_capture_sinks u_shadow.*
set hclk_lag          15
set hclk_delay_buffer BUFx4_ASAP7_75t_L
set hclk_delay_limit  12
set setup_margin      10
set hold_margin       10
set port_hold_ports   {ahb_wdata* ahb_addr* ahb_write ahb_sel ahb_trans* ahb_size* ts_value* rt_* scan_en}
set port_hold_cell    HB1xp67_ASAP7_75t_L
set port_hold_limit   6
set port_hold_ends    4
set port_setup_keep   70
# Recovery after the setup repair: the room to keep, in ps, and the rounds,
# each the least room of a cell that it changes
set recover_keep          70
set recover_keep_low      25
set size_recovery_steps   {300 200 150 100}
set vt_recovery_steps     {300 200 150 100}
set vt_recovery_low_steps {70 50 35}

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
set top_signal_layer   M7
set route_setup_margin 5
set route_hold_margin  5
set eco_hold_margin    5
set eco_setup_margin   10
set rc_rules           $platform/rcx_patterns.rules

#------------------------------------------------------------------------------
# Fill and views
#------------------------------------------------------------------------------
set fill_cells         {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set layout_tech        $platform/KLayout/asap7.lyt
set cell_gds           [list $platform/gds/asap7sc7p5t_28_L_220121a.gds \
                             $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set empty_cells        {fake.*}
set python             [flow_env PYTHON_EXE python3]
