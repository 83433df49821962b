# Wire estimate for flat timing

set level $::env(CHECK_LEVEL)
set spef $::env(CHECK_SPEF)
set ::env(FLOW_NETLIST) ""
set ::env(FLOW_SDC) ""
source flow/$level/settings.tcl
source flow/lib/stage.tcl

# Open the layout at the slow corner. The kit has one set of wire values,
# so the estimate serves both corners.
set database $::env(CHECK_DB)
puts "flat-timing: $level estimate from $database"
if {![file exists $database]} {
  puts "check: flat-timing FAIL no layout of $level ($database)"
  exit 1
}
set corners ss
read_db $database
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
