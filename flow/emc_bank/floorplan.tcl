# Bank floorplan

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
stage_open 1_setup

set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

# Find the data macros and pair them by index
set data_macros [instances_of $data_master]
if {[llength $data_macros] != 8} {
  stage_fail "expected 8 $data_master macros, found [llength $data_macros]"
}
foreach inst $data_macros {
  set name [$inst getName]
  if {[regexp $weight_pattern $name -> index]} {
    set weight($index) $inst
  } elseif {[regexp $momentum_pattern $name -> index]} {
    set momentum($index) $inst
  } else {
    stage_fail "$name is neither a weight nor a momentum macro"
  }
}
if {[lsort [array names weight]] ne {0 1 2 3} || [lsort [array names momentum]] ne {0 1 2 3}} {
  stage_fail "data macros do not form pairs 0 to 3"
}

# Measure the macro row. Pairs follow each other on the site grid, so the
# channel of each pair stays exact.
lassign [site_size $site] site_width row_height
set macro_width [expr {[[$weight(0) getMaster] getWidth] / $dbu}]
set macro_height [expr {[[$weight(0) getMaster] getHeight] / $dbu}]
set pair_width [expr {2 * $macro_width + $pair_channel}]
set pair_step [grid_ceil [expr {$pair_width + $pair_gap}] $site_width]
set row_width [grid_ceil [expr {3 * $pair_step + $pair_width}] $site_width]

# Find the core area that placement will hold at the target: macros, cells
# with their scan twins, and the allowance for taps and repair
lassign [netlist_areas $scan_master_map] macro_area cell_area scan_area
set placed_area [expr {$macro_area + $cell_area * (1 + $placement_allowance) + $scan_area}]
set core_area [expr {$placed_area / $target_utilization}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, scan swap %.0f um2, placed about %.0f um2" \
  $macro_area $cell_area $scan_area $placed_area]

# Widen the core a site at a time from the macro row until the top's strip
# reaches its ratio
set core_sites [expr {round($row_width / $site_width)}]
while 1 {
  set core_width [expr {$core_sites * $site_width}]
  set core_height [grid_ceil [expr {$core_area / $core_width}] $row_height]
  set bank_width [expr {$core_width + 2 * $core_margin}]
  set bank_height [expr {$core_height + 2 * $core_margin}]
  set strip_step [grid_floor [expr {$bank_width + $strip_channel}] $strip_grid]
  set strip_width [grid_floor [expr {[grid_floor $strip_end $strip_grid] + 7 * $strip_step + $bank_width + $strip_end}] $strip_grid]
  set strip_height [expr {$strip_bands + $bank_height}]
  if {$strip_width / $strip_height >= $strip_ratio} {
    break
  }
  if {$core_width > 2 * $row_width} {
    stage_fail "no core up to twice the macro row's width gives the strip $strip_ratio:1"
  }
  incr core_sites
}
puts [format "floorplan: core %.3f x %.3f um for %.0f%%, %.3f um wider than the macro row" \
  $core_width $core_height [expr {100 * $target_utilization}] [expr {$core_width - $row_width}]]
puts [format "floorplan: strip %.3f x %.3f um, %.3f:1" $strip_width $strip_height [expr {$strip_width / $strip_height}]]

# Size the die and make the rows
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $kit_dir/openRoad/make_tracks.tcl
set die [[ord::get_db_block] getDieArea]
puts [format "floorplan: die %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

# Take the core as the rows made it, a whole number of sites and rows
set core [[ord::get_db_block] getCoreArea]
set core_llx [expr {[$core xMin] / $dbu}]
set core_lly [expr {[$core yMin] / $dbu}]
set core_urx [expr {[$core xMax] / $dbu}]
set core_ury [expr {[$core yMax] / $dbu}]
set core_height [expr {$core_ury - $core_lly}]

# Place the pairs west to east from the west edge, Wk mirrored so its pins
# face east. The spare width lies east of the row, so the queue stands over
# M3 and leaves the north end of pair 3's channel open. Every data macro has
# its clock, address and control pins at that end. Under the queue, M3's
# clock came up to 170 ps late on the global route, and the hold buffers of
# its write data found no room near the pins.
set row_x [snap_site_x $core_llx]
set row_y [snap_macro_y [expr {$core_lly + ($core_height - $macro_height) / 2.0 + $data_row_offset}]]
for {set k 0} {$k < 4} {incr k} {
  set pair_x [expr {$row_x + $k * $pair_step}]
  place_fixed_macro $weight($k) $pair_x $row_y MY
  place_fixed_macro $momentum($k) [expr {$pair_x + $macro_width + $pair_channel}] $row_y R0
}
set row_top [expr {$row_y + $macro_height}]
puts [format "floorplan: pair width %.3f, gap between pairs %.3f" $pair_width [expr {$pair_step - $pair_width}]]

# Put the tag macros back to back above M1, pins facing outwards
set tags [instances_of $tag_master]
if {[llength $tags] != 2} {
  stage_fail "expected 2 $tag_master macros, found [llength $tags]"
}
set tag_width [expr {[[[lindex $tags 0] getMaster] getWidth] / $dbu}]
set m1_centre [expr {([[$momentum(1) getBBox] xMin] + [[$momentum(1) getBBox] xMax]) / 2.0 / $dbu}]
set tag_y [snap_macro_y [expr {$row_top + 2 * $macro_halo}]]
place_fixed_macro [lindex $tags 0] [snap_site_x [expr {$m1_centre - $tag_width}]] $tag_y R0
place_fixed_macro [lindex $tags 1] [expr {[[[lindex $tags 0] getBBox] xMax] / $dbu}] $tag_y MY

# Put the gradient queue against the east edge, pins facing west
set queues [instances_of $queue_master]
if {[llength $queues] != 1} {
  stage_fail "expected 1 $queue_master macro, found [llength $queues]"
}
set queue [lindex $queues 0]
set queue_width [expr {[[$queue getMaster] getWidth] / $dbu}]
place_fixed_macro $queue [snap_site_x [expr {$core_urx - $queue_width}]] [snap_macro_y [expr {$row_top + 2 * $macro_halo}]] R0
check_macros

# Place the pins by interface
constrain_pin_groups $pin_groups
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name $clock_port -layer $pin_layer(vertical) \
  -location [list [expr {[$die xMax] / 2.0 / $dbu}] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer(horizontal) -ver_layers $pin_layer(vertical)
check_pins

# Cut the rows round the macros and place the taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
add_missing_taps $tap_master $tap_reach

# Keep the pair channels free of cells. Each channel carries about 530
# nets of its two macros to the north and south parts, which fill its M3
# and M5 tracks, and cells there drew the lanes' buses across the macros.
set cleared 0
for {set k 0} {$k < 4} {incr k} {
  set channel_x [expr {[[$weight($k) getBBox] xMax] / $dbu}]
  incr cleared [clear_box $channel_x $row_y [expr {$channel_x + $pair_channel}] $row_top]
}
puts "floorplan: pair channels kept free of cells, $cleared row pieces removed"

# Keep the spare width free of cells as well. It lies under the queue, and
# its rows reach the north part only through the 2.16 um gap below the
# queue. Rows in the spare width also let the placer move the tag pipeline
# round the end of the row into the south part, which left the lanes in the
# north part.
set row_end [expr {[[$momentum(3) getBBox] xMax] / $dbu}]
set cleared [clear_box $row_end $row_y $core_urx $row_top]
puts [format "floorplan: spare width east of the row, %.3f um, kept free of cells, %d row pieces removed" \
  [expr {$core_urx - $row_end}] $cleared]

stage_save 2_floorplan
