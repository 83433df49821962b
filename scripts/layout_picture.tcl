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

# Write the picture at a set width in pixels, with the macros and a
# map of the cells' density in bins of a few microns, which shows where the cells stand
# at a scale where single cells are too small to draw
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [dict get {emc_bank 600 emc_top 1400} $block]
set bin [dict get {emc_bank 3 emc_top 6} $block]
set resolution [expr {[$die dx] / double($dbu) / $width}]
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Placement density} true} \
  $::env(FLOW_IMAGE)
puts "picture: wrote $::env(FLOW_IMAGE)"
