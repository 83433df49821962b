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

# Show cells and macros, hide the grid and the routing layers
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false

# Write the picture at a width of about 1,400 pixels
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set resolution [expr {max([$die dx], [$die dy]) / double($dbu) / 1400.0}]
save_image -resolution $resolution $::env(FLOW_IMAGE)
puts "picture: wrote $::env(FLOW_IMAGE)"
