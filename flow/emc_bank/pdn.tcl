# Bank power grid

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
source flow/lib/power.tcl
stage_open 2_floorplan

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 that are also the bank's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $max_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $max_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $max_layer]

# Reach the macros' M4 supply pins from the straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers [list M4 $max_layer]

pdngen
check_supplies

stage_save 3_pdn
