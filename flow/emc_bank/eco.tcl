# Bank repair on the routed layout

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
source flow/lib/clock.tcl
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

# Route the changed nets in detail. The router stops once its count no
# longer falls, and a further call goes on from its wires, so it is called
# up to three times. The ends of the pair channels are the tightest places
# of the bank, and a round that changes many nets there can stall.
proc route_in_detail {name} {
  set drc_file $::build_dir/reports/$name.drc.rpt
  for {set call 1} {$call <= 5} {incr call} {
    detailed_route -output_drc $drc_file -verbose 1
    set violations [count_route_violations $drc_file]
    puts "route: detailed route $call of $name left $violations violations, listed in $drc_file"
    if {$violations <= $::route_violation_limit} {
      return
    }
    if {$call >= 3} {
      clear_violating_wires $drc_file
    }
  }
  stage_fail "$violations violations after the detailed route of $name"
}

# Remove the wires of the nets that the router's report names, so that the
# next call draws them anew. A short left after three calls stayed put
# through further calls on the same wires (run B17).
proc clear_violating_wires {drc_file} {
  set handle [open $drc_file]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  set cleared {}
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  puts "route: wires of [llength $cleared] nets cleared for the next call: [join $cleared {, }]"
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Return a routed net's wire as a graph, a dict from each point {x y} to
# its neighbours and the lengths to them, in database units. A via joins
# its layers at one point, so the points carry no layer. A branch may
# start inside another piece, which is cut there.
proc wire_graph {net} {
  set pieces {}
  set previous {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_PATH} {
      set previous {}
    } elseif {$code in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous eq {}} {
        set previous $point
      }
      lappend pieces [list $previous $point]
      set previous $point
    }
  }

  # Index the ends of the pieces by row and column
  set rows [dict create]
  set columns [dict create]
  foreach piece $pieces {
    foreach point $piece {
      lassign $point x y
      dict set rows $y $x 1
      dict set columns $x $y 1
    }
  }

  # Join the points along each piece in order
  set graph [dict create]
  foreach piece $pieces {
    lassign $piece a b
    lassign $a ax ay
    lassign $b bx by
    set points {}
    if {$ay == $by} {
      foreach x [dict keys [dict get $rows $ay]] {
        if {$x >= min($ax, $bx) && $x <= max($ax, $bx)} {
          lappend points [list $x $ay]
        }
      }
      set points [lsort -integer -index 0 $points]
    } else {
      foreach y [dict keys [dict get $columns $ax]] {
        if {$y >= min($ay, $by) && $y <= max($ay, $by)} {
          lappend points [list $ax $y]
        }
      }
      set points [lsort -integer -index 1 $points]
    }
    dict lappend graph [lindex $points 0]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set length [distance $from $to]
      dict lappend graph $from [list $to $length]
      dict lappend graph $to [list $from $length]
    }
  }
  return $graph
}

# Return the wire's point nearest to a pin
proc nearest_point {graph pin} {
  set best {}
  set best_distance {}
  foreach point [dict keys $graph] {
    set gap [distance $point $pin]
    if {$best eq {} || $gap < $best_distance} {
      set best $point
      set best_distance $gap
    }
  }
  return $best
}

# Return the length of wire from the start to every point, and the point
# before each on the way
proc wire_distances {graph start} {
  set lengths [dict create $start 0]
  set before [dict create]
  set queue [list $start]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set point [lindex $queue $index]
    set length [dict get $lengths $point]
    foreach step [dict get $graph $point] {
      lassign $step next gap
      if {![dict exists $lengths $next] || [dict get $lengths $next] > $length + $gap} {
        dict set lengths $next [expr {$length + $gap}]
        dict set before $next $point
        lappend queue $next
      }
    }
  }
  list $lengths $before
}

proc on_way {before point start via} {
  while {$point ne $start} {
    if {$point eq $via} {
      return 1
    }
    set point [dict get $before $point]
  }
  expr {$point eq $via}
}

# Buffer each net over the slew limit whose wire is more than twice as long
# as the box of its pins is wide and high together. The macros block M1
# to M4, so a net between two sides of one goes round it, and a net along
# a crowded edge of the macro row goes round the crowd, beside the tag
# macros up to the top of the core or under the south ends of the pair
# channels. Repair takes the short way in its estimates, so its buffers
# leave the detour in place. The buffer goes at the point of the longest
# detour to a load that lies furthest from both of its ends, off the
# macros, and takes the loads whose wire passes there.
proc split_detoured_nets {pins master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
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

    # Find the driver and the loads on the wire
    set driver {}
    set loads {}
    set load_pins [dict create]
    foreach net_pin [get_pins -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $net_pin]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
        dict set load_pins $iterm $net_pin
      }
    }
    if {$driver eq {} || [llength $loads] == 0} {
      continue
    }
    # Compare the wire with the box of the pins
    set graph [wire_graph $net]
    set length 0
    dict for {point steps} $graph {
      foreach step $steps {
        set length [expr {$length + [lindex $step 1] / 2.0}]
      }
    }
    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] $loads] {
      lassign [center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length <= 2 * $span} {
      continue
    }

    # Find the load with the longest detour
    set driver_end [center $driver]
    set start [nearest_point $graph $driver_end]
    lassign [wire_distances $graph $start] lengths before
    set worst {}
    set worst_detour 0
    set reached 1
    set load_point [dict create]
    foreach load $loads {
      set point [nearest_point $graph [center $load]]
      if {![dict exists $lengths $point]} {
        set reached 0
        break
      }
      dict set load_point $load $point
      set detour [expr {[dict get $lengths $point] - [distance $driver_end [center $load]]}]
      if {$detour > $worst_detour} {
        set worst $load
        set worst_detour $detour
      }
    }
    if {!$reached || $worst eq {}} {
      continue
    }

    # Find the point of that detour furthest from both ends, off the macros
    set worst_end [center $worst]
    set best {}
    set reach -1
    set point [dict get $load_point $worst]
    while {$point ne $start} {
      lassign $point x y
      set covered 0
      foreach box $macros {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set covered 1
        }
      }
      set nearer [expr {min([distance $point $driver_end], [distance $point $worst_end])}]
      if {!$covered && $nearer > $reach} {
        set reach $nearer
        set best $point
      }
      set point [dict get $before $point]
    }
    if {$best eq {}} {
      continue
    }

    # Give the buffer the loads whose wire passes that point
    set beyond {}
    foreach load $loads {
      if {[on_way $before [dict get $load_point $load] $start $best]} {
        lappend beyond [dict get $load_pins $load]
      }
    }
    odb::dbWire_destroy [$net getWire]
    lassign $best x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[llength $beyond] == [llength $loads]} {
      set buffer [insert_buffer -buffer_cell $master -net $sta_net -location $location \
        -buffer_name split_buffer -net_name split_net]
    } else {
      set buffer [insert_buffer -buffer_cell $master -load_pins $beyond -location $location \
        -buffer_name split_buffer -net_name split_net]
    }
    puts [format "route: %s on %s, %.1f um of wire over a span of %.1f um, %d of %d loads buffered at (%.1f, %.1f)" \
      [get_full_name $buffer] [$net getName] [expr {$length / $dbu}] [expr {$span / double($dbu)}] \
      [llength $beyond] [llength $loads] {*}$location]
    lappend done $net
  }
  puts "route: [llength $done] detoured nets buffered"
  return [llength $done]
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
#
# Repair waits for the second round when the first buffers detoured nets.
# On the present outline the first round buffers about a hundred of them,
# whose loads stand at the ends of the pair channels, and with repair in
# the same round the router stalled there at 67 violations.
set split_buffer BUFx4_ASAP7_75t_R
for {set round 1} {$round <= 6} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    buffer_bare_ports $port_buffer [list $clock_port]
  }
  if {$round <= $clock_window_rounds} {
    balance_clock_leaves $clock_gate_pattern $clock_window $clock_window_step $clock_window_buffer
  }
  set split [split_detoured_nets $pins $split_buffer]
  if {$split == 0 || $round > 1} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {[worst_slack -max -corner ss] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[worst_slack -min -corner ff] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  global_connect
  detailed_placement
  check_placement
  global_route -end_incremental
  route_in_detail 7_eco_$round
  set pins [extract_and_count 7_eco_$round]
  if {[llength $pins] == 0 && $round >= $clock_window_rounds} {
    break
  }
}

# Route once more, because extraction drops the router's patches
route_in_detail 7_eco
report_register_insertion core_clk ss [list $clock_gate_pattern]

stage_save 7_eco
