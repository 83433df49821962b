# Floorplan and scan check

set block_name $::env(FLOW_BLOCK)
set ::env(FLOW_NETLIST) ""
set ::env(FLOW_SDC) ""
source flow/$block_name/settings.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl

# Targets of the specification and the plan
set planned_layer [dict get {emc_bank M5 emc_top M7} $block_name]
set planned_utilization [dict get {emc_bank 52.0 emc_top {}} $block_name]
set utilization_tolerance 3.0
set chain_balance 1
set max_channel 12.0
set planned_ratio [dict get {emc_bank {} emc_top 6.0} $block_name]
set ratio_tolerance 0.1

set failures 0
proc verdict {name ok detail} {
  puts [format "check: %-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

# Return the edge that a macro's pins face. The kit's macros have their
# pins on the west edge of the master.
proc pin_edge {inst} {
  return [dict get {R0 west MX west MY east R180 east} [$inst getOrient]]
}

# Return the faults of the macro plan: data pairs mirrored round their
# channels at the bank, banks in order with narrow channels at the top.
proc check_macro_plan {macros} {
  global block_name dbu die pair_channel max_channel weight_pattern momentum_pattern bank_pattern
  global north_band south_band
  set faults {}
  if {$block_name eq "emc_bank"} {
    set row_y {}
    set pairs {}
    foreach inst $macros {
      if {[regexp $weight_pattern [$inst getName] -> k]} {
        set weight($k) $inst
      } elseif {[regexp $momentum_pattern [$inst getName] -> k]} {
        set momentum($k) $inst
      }
    }
    for {set k 0} {$k < 4} {incr k} {
      if {![info exists weight($k)] || ![info exists momentum($k)]} {
        lappend faults "pair $k incomplete"
        continue
      }
      set w [$weight($k) getBBox]
      set m [$momentum($k) getBBox]
      set channel [expr {([$m xMin] - [$w xMax]) / $dbu}]
      if {[pin_edge $weight($k)] ne "east" || [pin_edge $momentum($k)] ne "west"} {
        lappend faults "pair $k pins do not face its channel"
      }
      if {abs($channel - $pair_channel) > 0.5 || $channel > $max_channel} {
        lappend faults [format "pair %d channel %.2f um" $k $channel]
      }
      lappend row_y [$w yMin] [$m yMin]
      lappend pairs [list [$w xMin] [$m xMax]]
      set crowd [cells_in_box [$w xMax] [$w yMin] [$m xMin] [$w yMax]]
      if {$crowd > 0} {
        lappend faults "$crowd cells in pair channel $k"
      }
    }
    if {[llength [lsort -unique $row_y]] != 1} {
      lappend faults "data macros not in one row"
    }
    for {set k 1} {$k < [llength $pairs]} {incr k} {
      set gap [expr {([lindex $pairs $k 0] - [lindex $pairs [expr {$k - 1}] 1]) / $dbu}]
      if {$gap < 0 || $gap > $max_channel} {
        lappend faults [format "gap %.2f um before pair %d" $gap $k]
      }
    }
    foreach inst $macros {
      if {![regexp "$weight_pattern|$momentum_pattern" [$inst getName]] && [llength $row_y] > 0
          && [[$inst getBBox] yMin] < [lindex $row_y 0]} {
        lappend faults "[$inst getName] is not in the north part"
      }
    }
  } else {
    set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    set k 0
    foreach inst $banks {
      if {![regexp $bank_pattern [$inst getName] -> index] || $index != $k} {
        lappend faults "[$inst getName] stands where bank $k belongs"
      }
      if {$k > 0} {
        set gap [expr {([[$inst getBBox] xMin] - [[[lindex $banks [expr {$k - 1}]] getBBox] xMax]) / $dbu}]
        if {$gap > $max_channel} {
          lappend faults [format "channel %.2f um west of %s" $gap [$inst getName]]
        }
      }
      set north [expr {([$die yMax] - [[$inst getBBox] yMax]) / $dbu}]
      set south [expr {([[$inst getBBox] yMin] - [$die yMin]) / $dbu}]
      if {abs($north - $north_band) > 0.01 || abs($south - $south_band) > 0.01} {
        lappend faults [format "bands of %.2f and %.2f um by %s, planned %.2f and %.2f" \
          $north $south [$inst getName] $north_band $south_band]
      }
      incr k
    }
  }
  return $faults
}

# Return the count of placed cells that overlap a box in database units.
proc cells_in_box {x0 y0 x1 y1} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE" &&
        [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr count
    }
  }
  return $count
}

# Follow chain index from its scan_in port, through buffers, the scan flops
# and the chains of any bank, to its scan_out port. Return the count of this
# level's flops, their clocks, the last flop and the count of banks passed,
# or a flop count of -1 where the chain ends or branches.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set banks 0
  set limit [llength [$block getInsts]]
  while {$length + $banks <= $limit} {
    set hops [scan_hops $net $index]
    if {[llength $hops] != 1} {
      break
    }
    lassign [lindex $hops 0] kind inst pin
    if {$kind eq "out"} {
      return [list $length [lsort -unique $clocks] $last $banks]
    } elseif {$kind eq "flop"} {
      incr length
      set last [$inst getName]
      lappend clocks [clock_source [$inst findITerm CLK]]
      set net [[$inst findITerm QN] getNet]
    } else {
      incr banks
      set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
    }
  }
  return [list -1 [lsort -unique $clocks] $last $banks]
}

# Return the scan inputs, bank chain inputs and scan_out ports that a net
# reaches, directly or through buffers and inverters. Repair may size an
# inverter on a chain up to a clock inverter.
proc scan_hops {net index} {
  set hops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend hops [list out NULL ""]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$pin eq "SI"} {
        lappend hops [list flop $inst SI]
      } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> bank_chain]} {
        lappend hops [list bank $inst $bank_chain]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $hops
}

# Read the views and the layout
puts "check: $block_name from $::env(FLOW_DEF)"
read_kit_views
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check utilization against the target
set core_area [expr {[$core area] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$planned_utilization ne ""} {
  verdict utilization [expr {abs($utilization - $planned_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" $utilization $core_area $planned_utilization $utilization_tolerance]
} else {
  puts [format "check: utilization %.1f%% of %.0f um2, no target at this level" $utilization $core_area]
}

# Check the die's ratio against the strip's target
set ratio [expr {double([$die dx]) / [$die dy]}]
if {$planned_ratio ne ""} {
  verdict outline [expr {abs($ratio - $planned_ratio) <= $ratio_tolerance}] \
    [format "die %.3f x %.3f um, %.2f:1, target %.1f:1 within %.1f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
    $ratio $planned_ratio $ratio_tolerance]
} else {
  puts [format "check: outline die %.3f x %.3f um, no ratio target at this level" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
}

# Check that no cell stands in a macro's keep-out
set intruders 0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Check each pin group's edge, stretch and order
set misplaced 0
set checked 0
set out_of_order 0
foreach {edge start end order patterns} $pin_groups {
  lassign [pin_stretch $edge $start $end] from to
  set previous -1
  foreach name [group_port_names $order $patterns] {
    set bterm [$block findBTerm $name]
    incr checked
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $edge {
      north {set on_edge [expr {[$box yMax] == [$die yMax]}]}
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]}
      west  {set on_edge [expr {[$box xMin] == [$die xMin]}]}
      east  {set on_edge [expr {[$box xMax] == [$die xMax]}]}
    }
    if {$edge in {north south}} {
      set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
      set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {!$on_edge || $along < $from - 0.5 || $along > $to + 0.5} {
      incr misplaced
      puts "check: pin [$bterm getName] lies off its $edge stretch"
    }
    if {$order ne "free" && $along <= $previous} {
      incr out_of_order
      puts "check: pin [$bterm getName] is out of order"
    }
    set previous $along
  }
}
set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set clock_off [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - [$die xMax] / 2.0) / $dbu}]
if {[$clock_box yMin] != [$die yMin] || $clock_off > 1.0} {
  incr misplaced
  puts [format "check: pin %s lies %.1f um off the middle of the south edge" $clock_port $clock_off]
}
verdict pins [expr {$misplaced == 0 && $out_of_order == 0 && $checked > 0}] \
  "$checked pins, $misplaced off their stretch, $out_of_order out of order"

# Check macro orientation and channels
set faults [check_macro_plan $macros]
verdict macros [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] : "[llength $macros] macros as planned"}]

# Trace each chain from scan_in to scan_out
set lengths {}
set chain_faults {}
foreach {index clock} $scan_chains {
  lassign [trace_chain $index] length clocks last_name banks
  dict lappend lengths $clock $length
  if {$length < 0} {
    lappend chain_faults "chain $index does not reach scan_out"
  } elseif {[llength $clocks] > 1 || ($length > 0 && $clocks ne $clock)} {
    lappend chain_faults "chain $index has clocks $clocks"
  } elseif {$length > 0 && [regexp $sync_first_stage $last_name]} {
    lappend chain_faults "chain $index ends on $last_name"
  }
  puts "check: chain $index on [join $clocks ,], $length flops"
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > $chain_balance} {
    lappend chain_faults "lengths $counts on $clock differ by more than $chain_balance"
  }
}
if {[info exists bank_chains]} {
  foreach index $bank_chains {
    lassign [trace_chain $index] length clocks last banks
    if {$length != 0 || $banks != 8} {
      lappend chain_faults "chain $index passes $banks banks and $length top flops"
    }
    puts "check: chain $index through $banks banks, $length top flops"
  }
}
verdict chains [expr {[llength $chain_faults] == 0}] [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "lengths by clock $lengths"}]

# Check that pins and wires stay at or below the top routing layer
set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict layers [expr {$max_layer eq $planned_layer && $high == 0}] "top layer $max_layer (planned $planned_layer), $high shapes above it"

if {$failures > 0} {
  puts "check: FAIL ($failures checks failed)"
  exit 1
}
puts "check: PASS"
