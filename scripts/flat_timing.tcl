# Flat timing across the hierarchy

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set clocks $::env(CHECK_CLOCKS)
set check_dir $::env(CHECK_DIR)
set ::env(FLOW_NETLIST) ""
set ::env(FLOW_SDC) ""
source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
set session "$mode $corner"

proc fail {message} {
  puts "check: flat-timing FAIL ($::session) $message"
  exit 1
}

proc figure {text} {
  puts "flat-timing: $::session $text"
}

# Return a slack in ps, or fail where the timer has no path to give one.
proc slack {kind side} {
  set value [$kind -$side]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    fail "no $side slack from the timer ($value)"
  }
  return $value
}

# Check the inputs: each level's netlist and its parasitics at this corner
set netlists [list $::env(CHECK_NETLIST_emc_top) $::env(CHECK_NETLIST_emc_bank)]
set top_spef $::env(CHECK_SPEF_emc_top)
set bank_spef $::env(CHECK_SPEF_emc_bank)
foreach file [concat $netlists $top_spef $bank_spef] {
  figure "reads $file"
  if {![file exists $file]} {
    fail "no such file $file"
  }
}

# Read this corner's libraries and link the banks' netlist under the top.
# The bank's timing views are not read, so each bank is timed as its cells.
set corners $corner
array set block_libs [list $corner {}]
read_corner_libraries
foreach netlist $netlists {
  read_verilog $netlist
}
link_design emc_top
set banks [get_cells -quiet u_bank_*]
if {[llength $banks] != 8} {
  fail "[llength $banks] bank instances at the top, not 8"
}
foreach bank $banks {
  if {[llength [get_cells -quiet [get_full_name $bank]/*]] == 0} {
    fail "[get_full_name $bank] has no cells: the bank's netlist did not link under it"
  }
}
set cells [sta::network_leaf_instance_count]
figure "$cells instances in emc_top and its 8 banks"

# Read the wires first, and again behind the constraints, whose port loads
# are otherwise timed without them
proc read_parasitics {} {
  global top_spef bank_spef banks
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
  }
}
read_parasitics

# Read the top's mode constraints. The SRAMs have typical views only, so
# they get the doubled derates of the bank's constraints, which the top's
# do not hold.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/emc_top.$mode.sdc
set macro_cells [get_lib_cells [lmap master $macro_masters {string cat */ $master}]]
if {[llength $macro_cells] != [llength $macro_masters]} {
  fail "SRAM views missing: found [llength $macro_cells] of [llength $macro_masters]"
}
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# Fail where the files leave more than 1% of the drivers without wires, as
# when their names do not fit the netlists. A few dangling outputs and tie
# cells are normal.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no count of unannotated drivers from the timer"
}
figure "$unannotated drivers without parasitics"
if {$unannotated > 0.01 * $cells} {
  fail "$unannotated drivers without parasitics, more than 1% of $cells instances"
}

# Fail where the clock port still drives registers straight, as before the
# top's tree. Ideal clocks serve development only and never pass.
if {$clocks eq "propagated"} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set direct 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports core_clk]]] {
    if {[dict exists $registers [get_full_name $pin]]} {
      incr direct
    }
  }
  figure "$direct register clock pins on the core_clk port's own net"
} else {
  figure "clocks ideal"
}

# Report slack and the worst paths
file mkdir $check_dir/flat
set report $check_dir/flat/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
set setup_wns [slack worst_slack max]
set setup_tns [slack total_negative_slack max]
set hold_wns [slack worst_slack min]
set hold_tns [slack total_negative_slack min]
figure [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
figure [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
foreach side {max min} name {setup hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    figure [format "worst %s path %s to %s, slack %.1f ps" $name [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
figure "paths in $report"

# Judge the slack and the tree
set faults {}
if {$setup_wns < 0} {
  lappend faults [format "setup %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend faults [format "hold %.1f ps" $hold_wns]
}
if {$clocks eq "propagated" && $direct > 0} {
  lappend faults "clock tree of emc_top not built"
}
if {$clocks ne "propagated"} {
  lappend faults "clocks ideal, a development run"
}
if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
puts "check: flat-timing PASS ($session)"
