#==============================================================================
# flow.tcl : Router's own variants of layout flow commands
#==============================================================================

# Nets of ports under case analysis (scan_en, scan_mode) keep all their loads
# in a plain repair, so the option that buffers them is named here.
proc repair_port_nets {} {
  repair_design -case_ports
}
