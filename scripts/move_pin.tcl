#==============================================================================
# move_pin.tcl : copy of a routed database with one port moved
#==============================================================================
source flow/common.tcl
source [flow_env FLOW_SETUP flow/joigny_te/setup.tcl]

set database [flow_env FLOW_CHECK_DB $build_dir/6_final.odb]
set output   [flow_env FLOW_MOVED_DB ""]
set port     [flow_env FLOW_MOVED_PORT atb_valid]
set facing   [flow_env FLOW_MOVED_EDGE west]
set share    [flow_env FLOW_MOVED_SHARE 0.95]

if {$output eq "" || [file normalize $output] eq [file normalize $database]} {
  flow_fail "name a copy other than $database"
}
read_db $database
set block [ord::get_db_block]
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
  flow_fail "no port $port"
}

# The port keeps its layer and goes to the given edge
set die    [$block getDieArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
set layer  ""
foreach pin [$bterm getBPins] {
  foreach box [$pin getBoxes] {
    set layer [[$box getTechLayer] getName]
  }
}
if {$layer eq ""} {
  flow_fail "$port has no pin shape"
}
set depth $pin_depth
set size  [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
switch $facing {
  west  { set location [list [expr {$depth / 2}] [expr {$share * $height}]]; set shape [list $depth $size] }
  east  { set location [list [expr {$width - $depth / 2}] [expr {$share * $height}]]; set shape [list $depth $size] }
  south { set location [list [expr {$share * $width}] [expr {$depth / 2}]]; set shape [list $size $depth] }
  north { set location [list [expr {$share * $width}] [expr {$height - $depth / 2}]]; set shape [list $size $depth] }
  default { flow_fail "unknown edge $facing" }
}
place_pin -pin_name $port -layer $layer -location $location -pin_size $shape
puts [format "Moved %s on %s to the %s edge at (%.3f %.3f)" $port $layer $facing {*}$location]

file mkdir [file dirname $output]
write_db $output
