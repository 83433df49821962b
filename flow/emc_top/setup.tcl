# Top setup

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
stage_open ""

# Check the netlist against the plan before any layout work
set banks [llength [get_cells -quiet -hierarchical -filter "ref_name == emc_bank" *]]
puts "setup: [llength [get_cells -hierarchical *]] instances, $banks banks"
if {$banks != 8} {
  stage_fail "expected 8 banks, found $banks"
}
report_design_area

stage_save 1_setup
