# Layout picture

set block $::env(FLOW_BLOCK)
set ::env(FLOW_NETLIST) ""
set ::env(FLOW_SDC) ""
source flow/$block/settings.tcl
source flow/lib/stage.tcl

# Read the views and the placed DEF
puts "picture: reading $::env(FLOW_DEF)"
read_kit_views
read_def $::env(FLOW_DEF)

# Write the picture at about 1,200 pixels along the longer side, with cells
# and macros but without the supply grid and the taps
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set resolution [expr {max([$die dx], [$die dy]) / double($dbu) / 1200.0}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_IMAGE)
puts "picture: wrote $::env(FLOW_IMAGE)"
