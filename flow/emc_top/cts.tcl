# Top clock tree

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
stage_open 5_place

# Estimate the tree's wires on the spine's layer
set_wire_rc -clock -layer $clock_layer
unset_dont_use [get_lib_cells [concat $clock_buffers $clock_root_buffer $spine_buffer]]
unset_dont_use [get_lib_cells $clock_gates]


# Build the tree for the top's registers alone, with its skew bounded, and
# take the banks' clock pins off the net first
set bank_clocks [detach_macro_clocks $clock_port]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$::env(FLOW_CLOCK_TREE_OPTIONS)
global_connect

# Feed the banks from the clock pin by a spine: a binary tree of equal
# branches along the south band, to a tap below each bank's clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach iterm $bank_clocks {
  set bank [$iterm getInst]
  regexp $bank_pattern [$bank getName] -> index
  lappend banks [list $index $iterm]
}
set bank_clocks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
set spine_y [expr {[[[[lindex $bank_clocks 0] getInst] getBBox] yMin] / 2}]
set tap_x {}
foreach iterm $bank_clocks {
  lassign [$iterm getAvgXY] found x y
  lappend tap_x $x
}

proc spine_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::spine_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A branch longer than the repeater step gets repeaters along its way, so
# that no stretch of the spine's wire is longer than the step.
proc spine_branch {name from_x to_x y input_net} {
  set step [expr {$::spine_step * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set pieces [expr {max(1, int(ceil(abs($to_x - $from_x) / double($step))))}]
  set net $input_net
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [expr {$from_x + ($to_x - $from_x) * $piece / double($pieces)}]
    set net [spine_buffer "${name}_repeater_$piece" $x $y $net]
  }
  return [spine_buffer $name $to_x $y $net]
}

set port_net [[$block findBTerm $clock_port] getNet]
set middle [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]
set level_nets [list [spine_buffer clkspine_root $middle $spine_y $port_net]]
set level_x [list $middle]
for {set span 4} {$span >= 1} {set span [expr {$span / 2}]} {
  set next_nets {}
  set next_x {}
  for {set first 0} {$first < 8} {incr first $span} {
    set x [expr {([lindex $tap_x $first] + [lindex $tap_x [expr {$first + $span - 1}]]) / 2}]
    set parent [expr {$first / ($span * 2)}]
    lappend next_nets [spine_branch "clkspine_${span}_$first" [lindex $level_x $parent] $x $spine_y \
      [lindex $level_nets $parent]]
    lappend next_x $x
  }
  set level_nets $next_nets
  set level_x $next_x
}
foreach iterm $bank_clocks net $level_nets {
  $iterm connect $net
}
puts "clock: spine to [llength $bank_clocks] bank clock pins, repeaters every $spine_step um at most"

# Read the constraints again behind the tree, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_budget core_clk $clock_max_latency $clock_max_skew
report_register_insertion core_clk ss [concat $macro_masters $clock_gates $bank_master]
foreach iterm $bank_clocks {
  set name [[$iterm getInst] getName]
  tee -variable text -quiet [list report_arrival -scene ss -digits 1 [get_pins $name/$clock_port]]
  puts "clock: $name pin [lindex [split [string trim $text] \n] 0]"
}

# Repair setup, then hold at the fast corner, and legalize
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
report_placed_timing 6_cts

stage_save 6_cts
