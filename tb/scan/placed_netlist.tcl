#==============================================================================
# placed_netlist.tcl : netlist of the placed block for the shift run
#==============================================================================
# Arguments through the environment: PLACED_DB (the placed database) and
# PLACED_NETLIST (the netlist to write)

foreach name {PLACED_DB PLACED_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "placed_netlist: $name is not set"
    exit 1
  }
}
if {![file readable $::env(PLACED_DB)]} {
  puts "placed_netlist: cannot read $::env(PLACED_DB)"
  exit 1
}

read_db $::env(PLACED_DB)

# Physical cells
# Taps, fillers and decaps have supply pins only and no simulation model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "placed_netlist: left out [join $physical { }]"

# Netlist
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
