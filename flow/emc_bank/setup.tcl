# Bank setup

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
stage_open ""

# Check the netlist against the plan before any layout work
set macro_count 0
foreach master $macro_masters {
  incr macro_count [llength [get_cells -quiet -hierarchical -filter "ref_name == $master" *]]
}
puts "setup: [llength [get_cells -hierarchical *]] instances, $macro_count macros"
if {$macro_count != 11} {
  stage_fail "expected 11 macros, found $macro_count"
}
report_design_area

stage_save 1_setup
