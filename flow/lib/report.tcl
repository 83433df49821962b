# Stage reports

# Write the slow corner's setup paths and the figures of the run table.
proc report_placed_timing {name} {
  set file $::build_dir/reports/$name.timing.rpt
  file mkdir [file dirname $file]
  set wns [worst_slack -max -corner ss]
  set tns [total_negative_slack -max -corner ss]
  set hold [worst_slack -min -corner ff]
  set area [rsz::design_area]
  set core [[[ord::get_db_block] getCoreArea] area]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  tee -file $file -quiet {report_checks -path_delay max -corner ss -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1}
  tee -file $file -append -quiet {report_checks -path_delay min -corner ff -group_path_count 5 -digits 1}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set area_um2 [expr {$area * 1e12}]
  set core_um2 [expr {$core / double($dbu) / $dbu}]
  puts [format "timing: %s WNS %.1f ps, TNS %.1f ps, hold %.1f ps, area %.0f um2 with macros, utilization %.1f%%" \
    $name $wns $tns $hold $area_um2 [expr {100.0 * $area_um2 / $core_um2}]]
  puts "timing: paths in $file"
}

# Fail when a net still drives more loads than the limit.
proc check_fanout {net_name limit} {
  set net [[ord::get_db_block] findNet $net_name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $limit} {
    stage_fail "$net_name drives $loads loads directly, over $limit"
  }
  puts "timing: $net_name drives $loads loads directly"
}

# Fail unless every endpoint and port is timed. Ports and endpoints that the
# constraints bound by a path delay alone, as the scan ports in the
# functional mode, count as timed, because a path with a required time ends
# there.
proc check_constraints {} {
  tee -variable report -quiet {check_setup -verbose}
  set kind ""
  set untimed 0
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb text]} {
      set kind $text
      puts "timing: check_setup: [string trim $line]"
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name] || $kind eq ""} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $kind]} {
      set bound [find_timing_paths -to [get_pins -quiet $name] -path_delay max]
      if {[llength $bound] == 0} {
        set bound [find_timing_paths -to [get_ports -quiet $name] -path_delay max]
      }
    } elseif {[string match "*set_input_delay*" $kind]} {
      set bound [find_timing_paths -from [get_ports $name] -path_delay max]
    } elseif {[string match "*set_output_delay*" $kind]} {
      set bound [find_timing_paths -to [get_ports $name] -path_delay max]
    } else {
      set bound {}
    }
    if {[llength $bound] == 0} {
      puts "timing: untimed: $name ($kind)"
      incr untimed
    }
  }
  if {$untimed > 0} {
    stage_fail "$untimed endpoints or ports are untimed"
  }
  puts "timing: every endpoint and port is timed"
}

# Report the clock's insertion and skew at its sinks against the level's
# budgets.
proc report_clock_budget {clock latency_budget skew_budget} {
  puts "timing: $clock budgets: insertion $latency_budget ps, skew $skew_budget ps"
  tee -variable latency -quiet {report_clock_latency -clocks core_clk}
  tee -variable skew -quiet {report_clock_skew -setup -clocks core_clk}
  foreach line [split "$latency\n$skew" "\n"] {
    if {[string trim $line] ne ""} {
      puts "timing: $line"
    }
  }
}

# Route the placed design globally, the unbuilt clock net left out, and
# report the overflow and the slow corner's slack on the routed wires. The
# report of crowded gcells goes beside the timing reports.
proc report_trial_route {name clock_net} {
  set file $::build_dir/reports/$name.congestion.rpt
  file mkdir [file dirname $file]
  set skip_fanout [expr {[llength [[[ord::get_db_block] findNet $clock_net] getITerms]] - 1}]
  tee -variable route_log [list global_route -verbose -allow_congestion -skip_large_fanout_nets $skip_fanout \
    -congestion_report_file $file]
  set overflow ""
  foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    stage_fail "no congestion total in the global route's report"
  }
  estimate_parasitics -global_routing
  set timing_file $::build_dir/reports/$name.route.timing.rpt
  tee -file $timing_file -quiet {report_checks -path_delay max -corner ss \
    -group_path_count 20 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1}
  puts [format "route: %s overflow %d, WNS %.1f ps, TNS %.1f ps on routed wires, crowded gcells in %s" \
    $name $overflow [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] $file]
}
