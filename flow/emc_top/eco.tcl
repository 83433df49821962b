# Top repair on the routed layout

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
source $::env(FLOW_ROUTE_HOOKS)
set ::clock_tree_built 1
stage_open 7_route
set_propagated_clock [all_clocks]

proc extract_and_report {name} {
  extract_wires $::build_dir/reports/$name.spef
  report_extracted_timing $name $::build_dir/reports/$name.spef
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

set_global_routing_layer_adjustment $min_layer-$max_layer $route_reserve
set limits [extract_and_report 7_extracted]

# Buffer the ports that repair left on logic, repair slews, loads, setup and
# hold where they miss on the extracted wires, route the changed nets, and
# extract again. The first round always runs, for the port buffers.
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1 && $limits == 0 && [wiring_fault_count] == 0 && [worst_slack -max -corner ss] >= 0 && [worst_slack -min -corner ff] >= 0} {
    break
  }
  global_route -start_incremental
  if {$round == 1} {
    buffer_bare_ports $port_buffer $unbuffered_ports
  }
  clear_faulty_wires
  if {$limits > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {[worst_slack -max -corner ss] < 0} {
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
