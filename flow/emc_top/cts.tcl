# Top clock tree

source flow/emc_top/settings.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/floorplan.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
stage_open 5_place

# Estimate the tree's wires on the spine's layer
set_wire_rc -clock -layer $clock_layer
unset_dont_use [get_lib_cells [concat $clock_buffers $clock_root_buffer $spine_buffer]]
unset_dont_use [get_lib_cells $clock_gates]


# Build the tree for the top's registers alone, with its skew bounded, and
# take the banks' clock pins off the net first
set bank_clocks [detach_macro_clocks $clock_port]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$::env(FLOW_CLOCK_TREE_OPTIONS)
global_connect

# Resize the gates behind the ready inputs off the DC sizes
set resized {}
foreach cell [get_fanout -from [get_ports $ready_ports] -only_cells -flat] {
  set master [get_property $cell ref_name]
  if {[dict exists $ready_gate_sizes $master]} {
    replace_cell $cell [dict get $ready_gate_sizes $master]
    lappend resized "[get_full_name $cell] $master"
  }
}
puts "clock: [llength $resized] gates behind the ready inputs taken off the DC sizes: [join $resized {, }]"

# Feed the banks from the clock pin by a spine: a binary tree of equal
# branches along the south band, to a tap below each bank's clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach iterm $bank_clocks {
  set bank [$iterm getInst]
  regexp $bank_pattern [$bank getName] -> index
  lappend banks [list $index $iterm]
}
set bank_clocks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
set spine_y [expr {[[[[lindex $bank_clocks 0] getInst] getBBox] yMin] / 2}]
set tap_x {}
foreach iterm $bank_clocks {
  lassign [$iterm getAvgXY] found x y
  lappend tap_x $x
}

proc spine_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::spine_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A branch longer than the repeater step gets repeaters along its way, so
# that no stretch of the spine's wire is longer than the step.
proc spine_branch {name from_x to_x y input_net} {
  set step [expr {$::spine_step * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set pieces [expr {max(1, int(ceil(abs($to_x - $from_x) / double($step))))}]
  set net $input_net
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [expr {$from_x + ($to_x - $from_x) * $piece / double($pieces)}]
    set net [spine_buffer "${name}_repeater_$piece" $x $y $net]
  }
  return [spine_buffer $name $to_x $y $net]
}

set port_net [[$block findBTerm $clock_port] getNet]
set middle [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]
set level_nets [list [spine_buffer clkspine_root $middle $spine_y $port_net]]
set level_x [list $middle]
for {set span 4} {$span >= 1} {set span [expr {$span / 2}]} {
  set next_nets {}
  set next_x {}
  for {set first 0} {$first < 8} {incr first $span} {
    set x [expr {([lindex $tap_x $first] + [lindex $tap_x [expr {$first + $span - 1}]]) / 2}]
    set parent [expr {$first / ($span * 2)}]
    lappend next_nets [spine_branch "clkspine_${span}_$first" [lindex $level_x $parent] $x $spine_y \
      [lindex $level_nets $parent]]
    lappend next_x $x
  }
  set level_nets $next_nets
  set level_x $next_x
}
foreach iterm $bank_clocks net $level_nets {
  $iterm connect $net
}
puts "clock: spine to [llength $bank_clocks] bank clock pins, repeaters every $spine_step um at most"

# Give the spine's nets twice each layer's spacing, as the tree builder
# gives its own trunks. Without it, coupling to the neighbours was about
# half of each spine net's capacitance, and the neighbours differ from one
# stretch to its twin.
create_ndr -name clock_spine -spacing *2 -width *1
foreach net [$block getNets] {
  if {[string match clkspine_* [$net getName]]} {
    assign_ndr -ndr clock_spine -net [$net getName]
  }
}

# Read the constraints again behind the tree, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_budget core_clk $clock_max_latency $clock_max_skew
report_register_insertion core_clk ss [concat $macro_masters $clock_gates $bank_master]
foreach iterm $bank_clocks {
  set name [[$iterm getInst] getName]
  tee -variable text -quiet [list report_arrival -scene ss -digits 1 [get_pins $name/$clock_port]]
  puts "clock: $name pin [lindex [split [string trim $text] \n] 0]"
}

# Mean clock arrival at the banks' pins and at a sample of the top's
# registers, midway between early and late, at the slow corner
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    tee -variable text -quiet [list report_arrival -scene ss -digits 3 $pin]
    if {![regexp { r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      stage_fail "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_offset {bank_pins register_pins} {
  estimate_parasitics -placement
  set offset [expr {[mean_arrival $register_pins] - [mean_arrival $bank_pins] - $::bank_clock_insertion - $::clock_match_lead}]
  puts [format "clock: the top's registers stand %+.1f ps from their aim, %.0f ps after the banks' registers" $offset $::clock_match_lead]
  return $offset
}

# Put count buffers in series between the port's net and the given loads.
proc delay_clock_loads {name loads count} {
  set block [ord::get_db_block]
  set root [$block findInst clkspine_root]
  set x [[$root getBBox] xMin]
  set y [[$root getBBox] yMin]
  set net [[$block findBTerm $::clock_port] getNet]
  for {set index 1} {$index <= $count} {incr index} {
    set net [spine_buffer "${name}_$index" $x $y $net]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [[$block findInst "${name}_1"] findITerm A]
}

# Match the top's registers to the banks' registers, which the bank's view
# puts bank_clock_insertion after its clock pin, with the lead set above, by
# delaying the early side at the port. The top's registers take their tree's whole latency, which
# moved from 469 to 854 ps with the placement (runs/top_relays.rst).
set bank_pins [lmap iterm $bank_clocks {get_pins [[$iterm getInst] getName]/$clock_port}]
set register_pins {}
set count 0
set skip [concat $macro_masters $clock_gates $bank_master]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[lsearch -glob $skip [get_property [$pin instance] ref_name]] < 0 && [incr count] % 25 == 0} {
    lappend register_pins $pin
  }
}
set offset [clock_offset $bank_pins $register_pins]
if {abs($offset) > $clock_match_tolerance} {
  set port_net [[$block findBTerm $clock_port] getNet]
  set spine_input [[$block findInst clkspine_root] findITerm A]
  if {$offset > 0} {
    set side spine
    set loads [list $spine_input]
  } else {
    set side registers
    set loads [lsearch -all -inline -not -exact [$port_net getITerms] $spine_input]
  }
  set first [delay_clock_loads clkdelay_${side}_a $loads 1]
  set moved [expr {abs($offset - [clock_offset $bank_pins $register_pins])}]
  set more [expr {$moved > 1.0 ? int(round((abs($offset) - $moved) / $moved)) : 0}]
  if {$more > 0} {
    delay_clock_loads clkdelay_${side}_b [list $first] $more
    clock_offset $bank_pins $register_pins
  }
  set buffers [expr {$more + 1}]
  puts [format "clock: the %s delayed by %d buffer%s of about %.1f ps" $side $buffers \
    [expr {$buffers == 1 ? "" : "s"}] $moved]
}

# Return the scan input that a net reaches, directly or through buffers
proc next_scan_input {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Return the flops of a chain in order from its scan_in port
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[set si [next_scan_input $net]] ne "NULL"} {
    set inst [$si getInst]
    lappend flops $inst
    if {[llength $flops] > 100000} {
      stage_fail "chain $index does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Remove buffers and inverters left driving nothing, repeatedly, since a
# removed one can leave its driver without loads
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# Stitch each chain again with the flops of one clock net next to each
# other. Neighbours on different branches of the tree see the derates on
# all of the branches that they do not share, and their shift paths then
# missed hold by up to 100 ps at the fast corner: repair put 21,264 hold
# buffers on scan inputs in run D1. The leaf nets are taken in nearest
# neighbour order from the chain's scan_in pin, and the flops of each leaf
# in nearest neighbour order from where the last leaf ended. Each chain
# keeps its flops, so chains stay within one clock.
proc stitch_by_leaf {indices first_stage_pattern} {
  set block [ord::get_db_block]
  foreach index $indices {
    set leaves [dict create]
    foreach inst [chain_flops $index] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      lassign [$inst getLocation] x y
      dict lappend leaves $leaf [list [$inst getName] $x $y]
    }
    set centres {}
    dict for {leaf flops} $leaves {
      set sx 0
      set sy 0
      foreach flop $flops {
        set sx [expr {$sx + [lindex $flop 1]}]
        set sy [expr {$sy + [lindex $flop 2]}]
      }
      lappend centres [list $leaf [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    lassign [pin_centre $scan_in] x y
    set order {}
    foreach centre [nearest_neighbour_order $centres $x $y] {
      set part [nearest_neighbour_order [dict get $leaves [lindex $centre 0]] $x $y]
      set order [concat $order $part]
      lassign [lindex $part end] name x y
    }
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![regexp $first_stage_pattern [lindex $order $last 0]]} {
        break
      }
    }
    if {$last >= 0} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    connect_chain $scan_in $scan_out $order
    puts "scan: chain $index stitched again over [dict size $leaves] clock leaf nets, [llength $order] flops"
  }
  puts "scan: [remove_unloaded_buffers] buffers left without loads removed"
}

set top_chains {}
foreach {index clock} $scan_chains {
  lappend top_chains $index
}
stitch_by_leaf $top_chains $sync_first_stage

# Repair setup, then hold at the fast corner, and legalize
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
report_placed_timing 6_cts

stage_save 6_cts
