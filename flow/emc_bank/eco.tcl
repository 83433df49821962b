# Bank repair on the routed layout

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
set ::clock_tree_built 1
stage_open 7_route
set_propagated_clock [all_clocks]

# Time the routed layout on its extracted wires, and return the pins over
# their slew limit
proc extract_and_count {name} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::build_dir/reports/$name.spef
  report_extracted_timing $name $::build_dir/reports/$name.spef
  tee -variable slews -quiet {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $slews "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  puts "route: $name has [llength $pins] pins over their slew limit"
  return $pins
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

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Return the length of a routed net's wire and the points along it, in
# database units
proc wire_points {net} {
  set length 0
  set points {}
  set previous {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set previous {}
    } elseif {$code in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous [lrange [$decoder getPoint] 0 1]
      lappend points $previous
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        set length [expr {$length + [distance $point $previous]}]
      }
      lappend points $point
      set previous $point
    }
  }
  list $length $points
}

# Buffer each two-pin net over the slew limit whose wire is more than twice
# as long as the span of its pins, at the point of the wire furthest from
# both ends. The macros block M1 to M4, so a net between two sides of one
# goes round it, beside the tag macros up to 50 um north where the nearer
# tracks are full. Repair takes the short way round in its estimates, so it
# put its buffers at the two sides of the tag macros and left wires of 150
# to 200 um between them.
proc split_detoured_nets {pins master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set done {}
  foreach pin $pins {
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$sta_pin eq ""} {
      puts "route: $pin not found, left to repair"
      continue
    }
    set sta_net [get_nets -of_objects $sta_pin]
    set net [sta::sta_to_db_net $sta_net]
    if {$net in $done || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    set ends {}
    foreach iterm $iterms {
      lappend ends [center [$iterm getInst]]
    }
    lassign [wire_points $net] length points
    set span [distance {*}$ends]
    if {$length <= 2 * $span} {
      continue
    }

    # Find the furthest point off the macros
    set best {}
    set reach -1
    foreach point $points {
      lassign $point x y
      set covered 0
      foreach box $macros {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set covered 1
        }
      }
      set nearer [expr {min([distance $point [lindex $ends 0]], [distance $point [lindex $ends 1]])}]
      if {!$covered && $nearer > $reach} {
        set reach $nearer
        set best $point
      }
    }
    if {$best eq {}} {
      continue
    }

    odb::dbWire_destroy [$net getWire]
    set location [list [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $master -net $sta_net -location $location \
      -buffer_name split_buffer -net_name split_net]
    puts [format "route: %s on %s, %.1f um of wire over a span of %.1f um, buffered at (%.1f, %.1f)" \
      [get_full_name $buffer] [$net getName] [expr {$length / double($dbu)}] [expr {$span / double($dbu)}] {*}$location]
    lappend done $net
  }
  puts "route: [llength $done] detoured nets buffered"
}

set pins [extract_and_count 7_extracted]
set_global_routing_layer_adjustment $min_layer-$max_layer $route_reserve

# Buffer the ports that repair left on logic, and repair slew and load in
# an incremental route. Rounds repeat while slews are over the limit on the
# extracted wires, because new buffers' wires detour in the crowded parts:
# one round left 35 of the 94 slews it had repaired. Each round first
# buffers the detoured nets of the last extraction, since repair leaves
# them. Timing is repaired only where it misses, since a repair of hold
# here put 1,750 buffers on the east pair's write data and took 100 ps of
# its setup.
set split_buffer BUFx4_ASAP7_75t_R
for {set round 1} {$round <= 6} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    buffer_bare_ports $port_buffer [list $clock_port]
  }
  split_detoured_nets $pins $split_buffer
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
  set pins [extract_and_count 7_eco_$round]
  if {[llength $pins] == 0} {
    break
  }
}

# Route once more, because extraction drops the router's patches
route_in_detail 7_eco

stage_save 7_eco
