# Bank repair on the routed layout

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
set ::clock_tree_built 1
stage_open 7_route
set_propagated_clock [all_clocks]

# Time the routed layout on its extracted wires, and count the pins over
# their slew limit
proc extract_and_count {name} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::build_dir/reports/$name.spef
  report_extracted_timing $name $::build_dir/reports/$name.spef
  tee -variable slews -quiet {report_check_types -max_slew -violators}
  set over [regexp -all -line {VIOLATED} $slews]
  puts "route: $name has $over pins over their slew limit"
  return $over
}

proc route_in_detail {name} {
  set drc_file $::build_dir/reports/$name.drc.rpt
  detailed_route -output_drc $drc_file -verbose 1
  set violations [count_route_violations $drc_file]
  puts "route: detailed route of $name left $violations violations, listed in $drc_file"
  if {$violations > $::route_violation_limit} {
    stage_fail "$violations violations after the detailed route of $name"
  }
}

set over [extract_and_count 7_extracted]
set_global_routing_layer_adjustment $min_layer-$max_layer $route_reserve

# Buffer the ports that repair left on logic, and repair slew and load in
# an incremental route. Rounds repeat while slews are over the limit on the
# extracted wires, because new buffers' wires detour in the crowded parts:
# one round left 35 of the 94 slews it had repaired. Timing is repaired
# only where it misses, since a repair of hold here put 1,750 buffers on the
# east pair's write data and took 100 ps of its setup.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    buffer_bare_ports $port_buffer [list $clock_port]
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  if {[worst_slack -max -corner ss] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[worst_slack -min -corner ff] < 0} {
    repair_timing -hold -hold_margin 0
  }
  global_connect
  detailed_placement
  check_placement
  global_route -end_incremental
  route_in_detail 7_eco_$round
  set over [extract_and_count 7_eco_$round]
  if {$over == 0} {
    break
  }
}

# Route once more, because extraction drops the router's patches
route_in_detail 7_eco

stage_save 7_eco
