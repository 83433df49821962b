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
  puts "route: $name has $count pins over their slew or load limit"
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

set_global_routing_layer_adjustment $min_layer-$max_layer $route_reserve
set limits [extract_and_report 7_extracted]

# Buffer the ports that repair left on logic, repair slews, loads, setup and
# hold where they miss on the extracted wires, route the changed nets, and
# extract again. The first round always runs, for the port buffers.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1 && $limits == 0 && [wiring_fault_count] == 0 && [worst_slack -max -corner ss] >= $eco_setup_goal && [worst_slack -min -corner ff] >= 0} {
    break
  }
  global_route -start_incremental
  if {$round == 1} {
    buffer_bare_ports $port_buffer $unbuffered_ports
    delay_gate_clocks $late_clock_gates $gate_delay_buffer
  }
  clear_faulty_wires
  if {$limits > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {[worst_slack -max -corner ss] < $eco_setup_goal} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[worst_slack -min -corner ff] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  global_connect
  detailed_placement
  check_placement
  global_route -end_incremental
  route_in_detail 7_eco_$round
  set limits [extract_and_report 7_eco_$round]
}

# Route once more, because extraction drops the router's patches
route_in_detail 7_eco
check_routed_wiring

stage_save 7_eco
