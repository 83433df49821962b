# Routing procedures

# Route globally with the congestion report beside the timing reports, and
# return the router's total overflow.
proc route_globally {name} {
  set file $::build_dir/reports/$name.congestion.rpt
  file mkdir [file dirname $file]
  tee -variable route_log [list global_route -verbose -allow_congestion -congestion_report_file $file]
  set overflow ""
  foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    stage_fail "no congestion total in the global route's report"
  }
  puts "route: $name overflow $overflow, crowded gcells in $file"
  return $overflow
}

# Fail unless the global route is fit for detailed routing: overflow and the
# slow corner's setup slack within their limits.
proc check_global_route {overflow overflow_limit slack_floor} {
  set wns [worst_slack -max -corner ss]
  if {$overflow > $overflow_limit} {
    stage_fail "global route overflow $overflow is over $overflow_limit"
  }
  if {$wns < $slack_floor} {
    stage_fail [format "setup slack %.1f ps on global routes is below %.1f ps" $wns $slack_floor]
  }
  puts [format "route: global route fit for detailed routing, overflow %d of at most %d, WNS %.1f ps" \
    $overflow $overflow_limit $wns]
}

# Return the number of violations in a detailed router's report.
proc count_route_violations {file} {
  if {![file exists $file]} {
    stage_fail "the detailed route wrote no report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Write the layout, netlist and database of a stage without finishing it.
# The router's patches are not kept by extraction, so this comes first.
proc stage_save_layout {name def_file netlist_file remove_masters} {
  write_def $def_file
  write_verilog -remove_cells $remove_masters $netlist_file
  write_db $::build_dir/$name.odb.part
  puts "stage: wrote $def_file and $netlist_file"
}

# Finish a stage saved by stage_save_layout.
proc stage_finish {name} {
  file rename -force $::build_dir/$name.odb.part $::build_dir/$name.odb
  puts "stage: saved $name"
}

# Extract the routed wires into a parasitics file with OpenROAD, in a
# session of its own on a DEF of the layout. The router's own extraction read
# the clock spine of top run R18 about 37 ps faster than the sign-off's,
# which is OpenROAD's, from wires of the same resistance and capacitance, so
# repair on it left setup and hold misses that only the sign-off saw. The
# technology LEF gives the cut layers no resistance, so each first gets that
# of the kit's RC table, which is in kilohms.
proc extract_wires {spef_file} {
  set stem [file rootname $spef_file]
  set handle [open $::kit_dir/setRC.tcl]
  set table [read $handle]
  close $handle
  set cuts [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $table]
  if {[llength $cuts] == 0} {
    stage_fail "no cut resistance in $::kit_dir/setRC.tcl"
  }

  # Write the layout and the extraction script
  write_def $stem.extract.def
  set handle [open $stem.extract.tcl w]
  foreach lef [kit_view_lefs] {
    puts $handle [list read_lef $lef]
  }
  puts $handle [list read_def $stem.extract.def]
  foreach {line layer kilohms} $cuts {
    puts $handle "\[\[ord::get_db_tech\] findLayer $layer\] setResistance [expr {$kilohms * 1000.0}]"
  }
  puts $handle [list define_process_corner -ext_model_index 0 rules]
  puts $handle [list extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules]
  puts $handle [list write_spef $spef_file.part]
  close $handle

  # Run it and keep only the parasitics
  file delete -force $spef_file $spef_file.part
  if {[catch {exec $::extraction_tool -no_splash -no_init -threads $::extraction_threads -exit $stem.extract.tcl >& $stem.extract.log} message]} {
    stage_fail "extraction stopped, see $stem.extract.log: $message"
  }
  if {![file exists $spef_file.part]} {
    stage_fail "extraction wrote no $spef_file, see $stem.extract.log"
  }
  file rename -force $spef_file.part $spef_file
  file delete $stem.extract.def
  puts "route: extracted $spef_file with [expr {[llength $cuts] / 3}] cut layers given the RC table's resistance"
}

# Read a parasitics file for each corner and report the final timing.
proc report_extracted_timing {name spef_file} {
  foreach corner $::corners {
    read_spef -corner $corner $spef_file
  }
  report_placed_timing $name
}

# Put a buffer beside each port whose net meets cells other than buffers and
# inverters, registers included (the top's reset pin met its synchronizer's
# first register). Repair buffers most ports on its own, and buffering all of
# them put 640 buffers along the pin edges.
proc buffer_bare_ports {master skip_ports} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set core [$block getCoreArea]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $skip_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    # Keep the port on its own net, which bears its name, and move the
    # cells to a new net behind the buffer. A port moved to a new net
    # shares its name with the old one in the netlist, and the two merge.
    set serial [llength $added]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$serial"]
    set inner_net [odb::dbNet_create $block "port_net_$serial"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added [$bterm getName]
  }
  puts "route: [llength $added] ports buffered: [join $added {, }]"
}
