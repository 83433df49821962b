# Top repair on the routed layout

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
source $::env(FLOW_ROUTE_HOOKS)
set ::clock_tree_built 1
stage_open 7_route
set_propagated_clock [all_clocks]

# Time the routed layout on its extracted wires. The constraints are read
# again on those wires first, as at sign-off, because the port budgets count
# from the register nearest the mean clock arrival, and that choice moved the
# budgets by 9.4 ps between two sessions on the same layout (run R21).
proc extract_and_report {name} {
  set spef_file $::build_dir/reports/$name.spef
  extract_wires $spef_file
  foreach corner $::corners {
    read_spef -corner $corner $spef_file
  }
  read_sdc $::sdc_file
  report_extracted_timing $name $spef_file
  tee -variable slews -quiet {report_check_types -max_slew -max_capacitance -violators}
  set count [regexp -all -line {\(VIOLATED\)$} $slews]

  # Find the share of its limit that the worst pin keeps. Repair runs while a
  # pin is inside the margin, not only over the limit, because the sign-off's
  # extraction read two pins of run R24 at 0.266 and 0.268 ns that the flow's
  # last extraction had put between the margin and the limit.
  set slew_left [expr {100.0 * [sta::max_slew_check_slack_limit]}]
  set load_left [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
  set ::inside_margin [expr {$slew_left < $::eco_slew_margin || $load_left < $::eco_cap_margin}]
  puts [format "route: %s has %d pins over their slew or load limit, and the worst keep %.1f%% of the slew limit and %.1f%% of the load limit" \
    $name $count $slew_left $load_left]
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
  return [llength $nets]
}

# Delay the clock pin of each gate that the pattern names by one buffer
proc delay_gate_clocks {pattern master} {
  set gates [get_cells $pattern]
  if {[llength $gates] == 0} {
    stage_fail "no clock gate matches $pattern"
  }
  foreach gate $gates {
    insert_buffer -buffer_cell $master -load_pins [get_pins -of_objects $gate -filter "name == CLK"] \
      -buffer_name gate_delay -net_name gate_delay_net
  }
  puts "route: [llength $gates] clock gates delayed by one $master: [join [lmap gate $gates {get_full_name $gate}] {, }]"
}

# Put a buffer halfway along the wire to each pin that repair left inside
# the slew margin, or beside the driver where the pin is the driver's own.
# Repair does not cut a routed wire for its length alone, and in run R25 it
# left the input of a buffer 204 um from its driver, on a path to a scan
# output, at 5.8% of the limit in hand in every round.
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
    if {[llength $driver] != 1} {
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

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_reserve
extract_and_report 7_extracted

# Repair hold until it has 2 ps in hand, as setup keeps its goal, because
# run R25 stopped repairing hold at +0.6 ps on the flow's extraction
set eco_hold_goal 2

# Buffer the ports that repair left on logic, repair slews, loads, setup and
# hold where they miss on the extracted wires, route the changed nets, and
# extract again. The first round always runs, for the port buffers.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1 && !$inside_margin && [wiring_fault_count] == 0 && [worst_slack -max -corner ss] >= $eco_setup_goal && [worst_slack -min -corner ff] >= $eco_hold_goal} {
    break
  }
  global_route -start_incremental
  if {$round == 1} {
    buffer_bare_ports $port_buffer $unbuffered_ports
    delay_gate_clocks $late_clock_gates $gate_delay_buffer
  }
  clear_faulty_wires
  if {$inside_margin} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    split_slow_wires $port_buffer
  }
  if {[worst_slack -max -corner ss] < $eco_setup_goal} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[worst_slack -min -corner ff] < $eco_hold_goal} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # Repair the slews of the nets that setup and hold repair drew, because the
  # last round has no later one to mend them
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  split_slow_wires $port_buffer
  global_connect
  detailed_placement
  check_placement
  global_route -end_incremental
  route_in_detail 7_eco_$round
  extract_and_report 7_eco_$round
}

# Route once more, because extraction drops the router's patches
route_in_detail 7_eco
check_routed_wiring

stage_save 7_eco
