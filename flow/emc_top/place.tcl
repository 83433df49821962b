# Top global placement and scan

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
stage_open 3_pdn

# Swap the flops to scan flops
scan_swap $scan_master_map scan_en
global_connect

# Place for timing and routability from the start, then stitch the chains
# by that placement. Placed for wire length alone, the input stage, the
# relays and the register block spread along half the strip. Without the
# routability mode the stations of banks 0 to 3 crowd the north band beside
# the west merge.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
scan_stitch $scan_chains $scan_masters $sync_first_stage

# Legalize, so that the DEF read by the early checks is a legal placement
detailed_placement
check_placement

# Hold the constraints to their endpoints before the layout goes further
estimate_parasitics -placement
check_constraints
report_design_area

stage_save 4_global
