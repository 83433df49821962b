# Wire estimate for flat timing

set level $::env(CHECK_LEVEL)
set spef $::env(CHECK_SPEF)
set ::env(FLOW_NETLIST) ""
set ::env(FLOW_SDC) ""
source flow/$level/settings.tcl
source flow/lib/stage.tcl

# Read a DEF with the kit's views, or the router's own database, at the
# slow corner. The kit has one set of wire values, so the estimate serves
# both corners.
set database $::env(CHECK_DB)
puts "flat-timing: $level estimate from $database"
if {![file exists $database]} {
  puts "check: flat-timing FAIL no layout of $level ($database)"
  exit 1
}
if {[file extension $database] eq ".def"} {
  read_kit_views
  read_def $database
} else {
  read_db $database
}
set corners ss
read_corner_libraries

# Estimate the wires from the placement, the clock's on its own layer as
# the flow does, and write them out
source $kit_dir/setRC.tcl
if {[info exists clock_layer]} {
  set_wire_rc -clock -layer $clock_layer
}
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
puts "flat-timing: $level wires estimated into $spef"
