#==============================================================================
# flow.tcl : Router's own variants of layout flow commands
#==============================================================================

# Nets of ports under case analysis in the functional constraints (scan_en,
# scan_mode) keep all their loads in a plain repair, so the option that
# buffers them is named here.
proc repair_port_nets {} {
  repair_design -case_ports
}

# Setup repair on routes changes only the cells of the failing paths. The
# plain repair sizes every cell again, which adds area and SLVT cells on
# paths that meet.
proc repair_setup_paths {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

# Hold repair on routes mends the ends under the margin alone. The plain
# repair also pads ends that meet the margin narrowly, which after routing
# took about 900 delay cells a stage on the derivative.
proc repair_hold_missed {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $::hold_cells
}
