# Top power grid

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/power.tcl
stage_open 2_floorplan

# Join every supply pin to its net, the banks' too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps for the top's own rows, M6 and M7 over the whole die.
# The M7 straps are the supply pins, where the chip grid feeds the block.
define_pdn_grid -name core -voltage_domains CORE -pins $max_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_stripe -grid core -layer $max_layer -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers [list M6 $max_layer] -cut_pitch $upper_cut_pitch

# Reach the banks' M5 supply pins from the M6 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo $macro_halo
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_supplies

stage_save 3_pdn
