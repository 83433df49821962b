# B0 ECO of the routed top

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
source flow/lib/floorplan.tcl
source $::env(FLOW_ROUTE_HOOKS)
source $::env(FLOW_ECO_HOOKS)
set ::clock_tree_built 1

# Return the names of the buffers, inverters and clock gates that carry a
# clock from the clock ports, found through the netlist
proc clock_tree_cells {ports} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set cells [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!([regexp {^(BUF|INV|HB)} $master] && $pin eq "A") && !([string match ICG* $master] && $pin eq "CLK")} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}

# Mark the clock tree's cells and nets, or clear the marks, so that repair
# leaves them alone
proc protect_clock_tree {names flag} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stage_fail "clock tree cell $name is gone"
    }
    $inst setDoNotTouch $flag
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        [$output getNet] setDoNotTouch $flag
      }
    }
  }
}

# Report the worst setup slack at SS and hold slack at FF on the port paths
# that B0 changes, with the number of ends that miss
proc report_port_paths {name} {
  set groups [list \
    "response outputs" -to [get_ports {rsp_valid rsp_last rsp_tag* rsp_data*}] \
    "rsp_ready" -from [get_ports rsp_ready] \
    "AXI outputs" -to [get_ports -filter "direction == output" axi_*] \
    "AXI inputs" -from [get_ports -filter "direction == input" axi_*]]
  foreach {group way ports} $groups {
    set figures {}
    foreach {delay corner} {max ss min ff} {
      set paths [find_timing_paths $way $ports -path_delay $delay -corner $corner -group_path_count 10000 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        stage_fail "no timed path for the $group at $corner"
      }
      set slacks [lmap path $paths {get_property $path slack}]
      set missed [llength [lsearch -all -inline -not -regexp $slacks {^[0-9.]+$}]]
      lappend figures [tcl::mathfunc::min {*}$slacks] $missed [llength $slacks]
    }
    lassign $figures setup setup_missed setup_count hold hold_missed hold_count
    puts [format "timing: %s %-16s setup %7.1f ps, %d of %d ends miss; hold %6.1f ps, %d of %d miss" \
      $name $group $setup $setup_missed $setup_count $hold $hold_missed $hold_count]
  }
}

# Extract the routed wires, read the constraints again on them and report
# the timing, the port paths and the pins over their limits
proc extract_and_report {name} {
  set spef_file $::build_dir/reports/$name.spef
  extract_wires $spef_file
  foreach corner $::corners {
    read_spef -corner $corner $spef_file
  }
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  report_extracted_timing $name $spef_file
  report_port_paths $name
  tee -variable slews -quiet {report_check_types -max_slew -max_capacitance -violators}
  set count [regexp -all -line {\(VIOLATED\)$} $slews]

  # Repair while a pin is inside the margin, as the A0 top's repair does
  set slew_left [expr {100.0 * [sta::max_slew_check_slack_limit]}]
  set load_left [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
  set ::inside_margin [expr {$slew_left < $::eco_slew_margin || $load_left < $::eco_cap_margin}]
  puts [format "route: %s has %d pins over their slew or load limit, and the worst keep %.1f%% of the slew limit and %.1f%% of the load limit" \
    $name $count $slew_left $load_left]
  return $count
}

# Put a buffer halfway along the wire to each pin that repair left inside
# the slew margin, or beside the driver where the pin is the driver's own.
# Repair does not cut a routed wire for its length alone (see the A0 top's
# repair stage).
proc split_slow_wires {master} {
  set limit [sta::max_slew_check_limit]
  set_max_transition [expr {$limit * (100 - $::eco_slew_margin) / 100.0}] [current_design]
  tee -variable slews -quiet {report_check_types -max_slew -violators}
  read_sdc $::sdc_file
  set count 0
  foreach line [split $slews "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[get_full_name $driver] eq [get_full_name $pin]} {
      set buffer [insert_buffer -buffer_cell $master -net $net \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
        -buffer_name slew_split -net_name slew_split_net]
    } else {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      set buffer [insert_buffer -buffer_cell $master -load_pins $pin \
        -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
        -buffer_name slew_split -net_name slew_split_net]
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$db_net getWire]
    }
    puts "route: $name split by [get_full_name $buffer]"
    incr count
  }
  return $count
}

# Route the changed nets in detail, up to three calls, since a further call
# goes on from the wires of the last
proc route_in_detail {name} {
  set drc_file $::build_dir/reports/$name.drc.rpt
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $drc_file -verbose 1
    set violations [count_route_violations $drc_file]
    puts "route: detailed route $call of $name left $violations violations, listed in $drc_file"
    if {$violations <= $::route_violation_limit} {
      return
    }
  }
  stage_fail "$violations violations after the detailed route of $name"
}

# Remove the wire of each net with a wiring fault or a ring, so that the
# next route draws it anew
proc clear_faulty_wires {} {
  set nets {}
  foreach {kind name} [wiring_faults] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $name
  }
  puts "route: [llength $nets] nets with wiring faults or rings to route again: [join $nets {, }]"
}

# Return the worst slack of the paths through a pin at a corner
proc slack_through {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Return the hold buffers on the paths that miss setup at SS, each with its
# delay there
proc late_hold_buffers {} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port]} {
        set name [get_full_name [$pin instance]]
        if {[regexp {^hold\d+$} $name] && $last ne "" && [lindex $last 0] eq $name} {
          dict set found $name [expr {$arrival - [lindex $last 1]}]
        }
        set last [list $name $arrival]
      }
    }
  }
  return $found
}

# Shrink the hold buffers on paths that miss setup to the smallest buffer,
# each where that gains setup and leaves hold at FF its margin, and then
# remove those whose whole delay at SS the hold at FF can spare. A0's hold
# repair strung up to seven of them on some AXI paths, and setup repair does
# not take them off.
proc trim_hold_buffers {master_name hold_margin} {
  set small [[ord::get_db] findMaster $master_name]
  set block [ord::get_db_block]
  set names [dict keys [late_hold_buffers]]
  set kept 0
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {$master eq $small || ![string match BUF* [$master getName]]} {
      continue
    }
    set output [get_pins $name/Y]
    set setup [slack_through $output max ss]
    $inst swapMaster $small
    if {[slack_through $output max ss] > $setup && [slack_through $output min ff] >= $hold_margin} {
      incr kept
    } else {
      $inst swapMaster $master
    }
  }
  set removed 0
  dict for {name delay} [late_hold_buffers] {
    if {[$block findInst $name] ne "NULL" && [slack_through [get_pins $name/Y] min ff] - $delay >= $hold_margin} {
      remove_buffers [list $name]
      incr removed
    }
  }
  puts "eco: [llength $names] hold buffers on paths that miss setup, $kept shrunk to $master_name, $removed removed"
}

# Legalize the new, resized and moved cells around the start cells that
# repair left as they were, which are locked for it and get their status
# back after it
proc place_new_cells {start} {
  set block [ord::get_db_block]
  set resized 0
  set moved 0
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    lassign [dict get $start $name] master x y orient status
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      incr moved
    } else {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set added [expr {[llength [$block getInsts]] - [llength $held] - $resized - $moved}]
  puts "eco: legalizing $added new, $resized resized and $moved moved cells around [llength $held] locked ones"
  detailed_placement
  set shifted 0
  foreach inst $held {
    lassign [dict get $start [$inst getName]] master x y orient status
    if {[$inst getLocation] ne [list $x $y]} {
      incr shifted
    }
    $inst setPlacementStatus $status
  }
  if {$shifted > 0} {
    stage_fail "$shifted locked start cells moved in legalization"
  }
}

# Open the routed A0 top
set start_database $::env(FLOW_START)
set start_dir [file dirname $start_database]
read_db $start_database
read_corner_libraries
source $kit_dir/setRC.tcl
set_dont_use $dont_use
remove_fillers
puts "stage: opened $start_database"
set block [ord::get_db_block]

# Time A0 on its own extraction, first with its own budgets, then with B0's
foreach corner $corners {
  read_spef -corner $corner $start_dir/final.spef
}
read_sdc $::env(FLOW_START_SDC)
set_propagated_clock [all_clocks]
report_port_paths a0_budgets
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_placed_timing 7_b0_start
report_port_paths 7_b0_start

# Record every cell as it stands, and the clock tree
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set clock_cells [clock_tree_cells {core_clk ring_clk}]
puts "eco: [dict size $start] cells at the start, [llength $clock_cells] of them in the clock trees"

# Move the response pins round the corner onto the east edge, on the
# flow's layer for pins across vertical edges. They run from the north-east
# corner southward in the agreed order, from the top row of the core on, at
# the pitch of the A0 pins that they leave.
set response_ports [group_port_names ascending {rsp_valid rsp_ready rsp_last rsp_tag* rsp_data*}]
set along {}
foreach name $response_ports {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend along [expr {([$box xMin] + [$box xMax]) / 2}]
}
set steps [lmap a [lrange $along 0 end-1] b [lrange $along 1 end] {expr {$b - $a}}]
set pin_pitch [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]]
set east_layer [[ord::get_db_tech] findLayer $pin_layer(horizontal)]
set tracks [[$block findTrackGrid $east_layer] getGridY]
set stride [expr {max(1, round(double($pin_pitch) / ([lindex $tracks 1] - [lindex $tracks 0])))}]
set first [lsearch -sorted -integer -bisect $tracks [[$block getCoreArea] yMax]]
set die_x [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_reserve
global_route -start_incremental
set index $first
foreach name $response_ports {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  place_pin -pin_name $name -layer $pin_layer(horizontal) -location [list $die_x [expr {[lindex $tracks $index] / double($dbu)}]] \
    -force_to_die_boundary
  incr index -$stride
}
check_pins

# Put the buffer of each moved input beside its new pin, so that it drives
# the long way to the logic in place of the driver outside
foreach name $response_ports {
  set bterm [$block findBTerm $name]
  set loads [[$bterm getNet] getITerms]
  if {[$bterm getIoType] ne "INPUT" || [llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set core [$block getCoreArea]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min([$pin_box xMin], [$core xMax]) - [[$buffer getMaster] getWidth]}]
  set y [expr {max(min([$pin_box yMin], [$core yMax] - [[$buffer getMaster] getHeight]), [$core yMin])}]
  $buffer setLocation $x $y
  puts "pins: [$buffer getName] moved beside $name"
}
place_new_cells $start
set top_pin [[lindex [[$block findBTerm [lindex $response_ports 0]] getBPins] 0] getBBox]
set bottom_pin [[lindex [[$block findBTerm [lindex $response_ports end]] getBPins] 0] getBBox]
puts [format "pins: %d response ports on the east edge on %s, %s at y %.3f um down to %s at %.3f um, every %.3f um" \
  [llength $response_ports] $pin_layer(horizontal) [lindex $response_ports 0] [expr {[$top_pin yMin] / double($dbu)}] \
  [lindex $response_ports end] [expr {[$bottom_pin yMin] / double($dbu)}] [expr {$stride * ([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]]
global_route -end_incremental
route_in_detail 7_b0_pins

# Time the moved pins' wires before any repair
extract_and_report 7_b0_pins

# Repair slews, loads, setup and hold where they miss on the extracted
# wires, with the clock tree marked so that repair leaves it, route the
# changed nets, and extract again. Setup repair swaps no pins, which keeps
# the logic in its A0 form.
eco_repair_settings
set hold_trim_buffer BUFx2_ASAP7_75t_R
set eco_hold_goal 2
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {!$inside_margin && [wiring_fault_count] == 0 && [worst_slack -max -corner ss] >= $eco_setup_goal && [worst_slack -min -corner ff] >= $eco_hold_goal} {
    break
  }
  global_route -start_incremental
  clear_faulty_wires
  protect_clock_tree $clock_cells 1
  if {$inside_margin} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    split_slow_wires $port_buffer
  }
  if {[worst_slack -max -corner ss] < $eco_setup_goal} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }
  if {[worst_slack -min -corner ff] < $eco_hold_goal} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  if {[worst_slack -max -corner ss] < $eco_setup_goal} {
    trim_hold_buffers $hold_trim_buffer $eco_hold_margin
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  split_slow_wires $port_buffer
  protect_clock_tree $clock_cells 0
  global_connect
  place_new_cells $start
  check_placement
  global_route -end_incremental
  route_in_detail 7_b0_$round
  extract_and_report 7_b0_$round
}

# Fail when a clock tree cell has moved or changed size
set changed {}
foreach name $clock_cells {
  set inst [$block findInst $name]
  lassign [dict get $start $name] master x y
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  stage_fail "[llength $changed] clock tree cells moved or resized, first [lindex $changed 0]"
}
puts "eco: [llength $clock_cells] clock tree cells where and as they were"

# Route once more, because extraction drops the router's patches
route_in_detail 7_eco
check_routed_wiring

stage_save 7_eco
