# Top floorplan

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
stage_open 1_setup

# Find the banks and order them by index
set banks [instances_of $bank_master]
if {[llength $banks] != 8} {
  stage_fail "expected 8 $bank_master instances, found [llength $banks]"
}
foreach inst $banks {
  if {![regexp $bank_pattern [$inst getName] -> index]} {
    stage_fail "[$inst getName] does not match $bank_pattern"
  }
  set bank($index) $inst
}
if {[lsort -integer [array names bank]] ne {0 1 2 3 4 5 6 7}} {
  stage_fail "banks are not numbered 0 to 7"
}

# Size the die from the bank outline. Rows every 0.27 um from the core's
# 1.08 um offset meet the 0.048 um M4 and M5 tracks every 2.16 um in y, and
# sites of 0.054 um meet the M5 tracks every 0.432 um in x, so the banks'
# own pins and rows stay on the top's grid.
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set bank_width [expr {[[$bank(0) getMaster] getWidth] / $dbu}]
set bank_height [expr {[[$bank(0) getMaster] getHeight] / $dbu}]
set bank_y [grid_floor $south_band 2.16]
set bank_step [grid_floor [expr {$bank_width + $bank_channel}] 0.432]
set first_x [grid_floor $ring_strip 0.432]
set last_x [expr {$first_x + 7 * $bank_step}]
set die_width [grid_floor [expr {$last_x + $bank_width + $ring_strip}] 0.432]
set die_height [expr {$bank_y + $bank_height + [grid_floor $north_band 2.16]}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, banks at y %.3f" $die_width $die_height $bank_y]

# Place the banks west to east, the ring node's strip at the west end
for {set k 0} {$k < 8} {incr k} {
  place_fixed_macro $bank($k) [expr {$first_x + $k * $bank_step}] $bank_y R0
}
check_macros

# Place the pins by interface
constrain_pin_groups $pin_groups
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name $clock_port -layer $pin_layer(vertical) \
  -location [list [expr {[$die xMax] / 2.0 / $dbu}] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer(horizontal) -ver_layers $pin_layer(vertical)
check_pins

# Cut the rows round the banks and place the taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
add_missing_taps $tap_master $tap_reach

stage_save 2_floorplan
