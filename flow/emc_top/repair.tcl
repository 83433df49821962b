# Top timing-driven placement and repair

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
stage_open 4_global

# Place again for timing from the stitched placement
global_placement -timing_driven -routability_driven -incremental -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# Repair slew, load and fanout, which also buffers the scan enable
repair_design
check_fanout scan_en $scan_enable_fanout
repair_timing -setup -setup_margin $setup_margin
global_connect

# Legalize, and repair again the paths that legalization lengthened,
# because it moves repair's buffers out of the crowded bands
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_placed_timing 5_place
report_design_area

stage_save 5_place
