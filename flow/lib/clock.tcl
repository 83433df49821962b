# Clock tree procedures

# Take the macros' clock pins off their nets and return the pins. The tree
# builder balances macros on a tree of their own, which made the bank's
# registers about 20 ps later.
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    $iterm disconnect
    lappend detached $iterm
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Return 1 when a net is reached from the port through buffers alone.
proc ungated_net {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Return the buffers of the tree that drive register clock pins and are
# reached from the port without a clock gate.
proc ungated_leaf_buffers {port gate_pattern} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match $gate_pattern [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [ungated_net $net $port]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Hang each macro clock pin on the register tree. The pin gets a buffer of
# its own, placed beside the nearest ungated leaf buffer and fed from the
# same net, so the macro is clocked with the registers around it. A macro
# clock pin loads as much as 40 register pins, too much to add to a leaf.
proc hang_macro_clocks {iterms port gate_pattern master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [ungated_leaf_buffers $port $gate_pattern]
  if {[llength $leaves] == 0} {
    stage_fail "$port has no ungated leaf buffer to hang the macros on"
  }
  set serial 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set nearest NULL
    set nearest_distance -1
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_macro_$serial"]
    set net [odb::dbNet_create $block "clknet_macro_$serial"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s fed beside %s, %.1f um away" [[$iterm getInst] getName] [$nearest getName] \
      [expr {$nearest_distance / double($dbu)}]]
    incr serial
  }
}

# Report the spread of the clock's arrival at the registers of a corner,
# midway between early and late, so without the derates. Cells of the
# masters named in skip, such as macros and clock gates, are left out.
proc report_register_insertion {clock corner skip} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set low ""
  set high ""
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {[lsearch -glob $skip $master] >= 0} {
      continue
    }
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
    incr count
  }
  if {$count == 0} {
    stage_fail "no register arrival of $clock at $corner"
  }
  puts [format "clock: %s at %s reaches %d registers %.1f to %.1f ps after the port, %.1f ps apart" \
    $clock $corner $count $low $high [expr {$high - $low}]]
  return [list $low $high]
}

# Return each net of the core clock that drives register or macro clock
# pins, with the mean arrival of those pins at the slow corner, midway
# between early and late, and the pins
proc clock_leaf_arrivals {gate_pattern} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk} \
        && ![string match $gate_pattern $master] && ![regexp {^(BUF|INV|HB)} $master]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set sum 0.0
    set sample [lrange $pins 0 3]
    foreach pin $sample {
      tee -variable text -quiet [list report_arrival -scene ss -digits 3 [get_pins $pin]]
      if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        stage_fail "no clock arrival at $pin"
      }
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    if {$clock eq $::clock_port} {
      lappend leaves [list $net [expr {$sum / [llength $sample]}] $pins]
    }
  }
  return $leaves
}

# Bring the clock leaves into a window of the given width at the slow
# corner, on the wires last extracted. The tree builder balances on
# estimated wires, and on the extracted wires of the routed bank its
# registers came out over twice its bound apart, the gated branches about
# 10 ps behind the free ones. A leaf early by at least half a step gets a
# buffer between its driver and its pins, one a round, and a late leaf behind
# an RVT clock gate gets that gate in SLVT. The window ends at the 99th
# percentile of the leaves, or is centred where given. Return the nets whose
# pins changed.
proc balance_clock_leaves {gate_pattern width step master {centre ""}} {
  set leaves [clock_leaf_arrivals $gate_pattern]
  set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  set count [llength $arrivals]
  if {$centre eq ""} {
    set high [lindex $arrivals [expr {int(0.99 * ($count - 1))}]]
  } else {
    set high [expr {$centre + $width / 2.0}]
  }
  set low [expr {$high - $width}]
  puts [format "clock: %d leaves from %.1f to %.1f ps, window %.1f to %.1f ps" \
    $count [lindex $arrivals 0] [lindex $arrivals end] $low $high]

  # Take late leaves' gates to SLVT
  set changed {}
  set swapped 0
  foreach leaf $leaves {
    lassign $leaf net arrival pins
    if {$arrival <= $high} {
      continue
    }
    set driver [[net_driver $net] getInst]
    for {set depth 0} {$depth < 4 && $driver ne "NULL"} {incr depth} {
      set name [[$driver getMaster] getName]
      if {[string match $gate_pattern $name]} {
        if {[string match *_ASAP7_75t_R $name]} {
          $driver swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_SL} $name]]
          incr swapped
        }
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [net_driver [$input getNet]] eq "NULL"} {
        break
      }
      set driver [[net_driver [$input getNet]] getInst]
    }
  }

  # Delay early leaves by a buffer, or by a smaller driver where they miss
  # by less than half a step, and give late leaves a larger driver
  set delayed 0
  set resized 0
  foreach leaf $leaves {
    lassign $leaf net arrival pins
    if {$low - $arrival >= $step / 2.0} {
      insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -buffer_name clkwindow -net_name clkwindow_net
      lappend changed [$net getName]
      incr delayed
    } elseif {$low - $arrival > 2.0} {
      incr resized [resize_clock_driver $net -1]
    } elseif {$arrival - $high > 2.0} {
      incr resized [resize_clock_driver $net 1]
    }
  }
  puts "clock: $delayed early leaves delayed, $resized leaf drivers resized, $swapped gates of late leaves swapped to SLVT"
  return $changed
}

# Swap the SLVT buffer that drives a net one size up or down the ladder
proc resize_clock_driver {net direction} {
  set ladder {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set driver [[net_driver $net] getInst]
  set name [[$driver getMaster] getName]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_SL$} $name -> size]} {
    return 0
  }
  set index [lsearch -exact $ladder $size]
  set next [expr {$index + $direction}]
  if {$index < 0 || $next < 0 || $next >= [llength $ladder]} {
    return 0
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $ladder $next]_ASAP7_75t_SL]
  return 1
}

# Return an even sample of the register clock pins that a clock net
# reaches through buffers, inverters and clock gates. The whole tree is
# walked first, because the first pins found sit on its shallowest branches
# and came out about 150 ps early against the column's mean (run K9).
proc clock_net_registers {net limit gate_pattern} {
  set nets [list $net]
  set pins {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match $gate_pattern $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "CLK"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  set step [expr {max(1, [llength $pins] / $limit)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [get_pins [lindex $pins $index]]
  }
  return $sample
}

# Mean clock arrival at the slow corner, midway between early and late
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

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Return what the top matches: each bank pin, and the input of each column
# root, or of its riser, with a sample of the root's registers
proc clock_targets {bank_iterms root_nets gate_pattern} {
  set targets {}
  foreach iterm $bank_iterms {
    lappend targets [list $iterm bank]
  }
  foreach net $root_nets {
    set registers [clock_net_registers $net 300 $gate_pattern]
    if {[llength $registers] == 0} {
      continue
    }
    set input [[[net_driver $net] getInst] findITerm A]
    if {[string match *_riser_net [[$input getNet] getName]]} {
      set input [[[net_driver [$input getNet]] getInst] findITerm A]
    }
    lappend targets [list $input $registers]
  }
  return $targets
}

proc target_arrival {target insertion} {
  lassign $target iterm registers
  if {$registers eq "bank"} {
    return [expr {[mean_arrival [list [pin_of $iterm]]] + $insertion}]
  }
  return [mean_arrival $registers]
}

# Return the delay buffers in series right ahead of an input pin
proc clock_delays_ahead {iterm} {
  set delays {}
  set net [$iterm getNet]
  while {[set driver [net_driver $net]] ne "NULL" && [string match clkdelay_* [[$driver getInst] getName]] \
    && [llength [$net getITerms]] == 2} {
    lappend delays [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $delays
}

# Put count buffers in series ahead of one input pin, beside it
proc delay_clock_input {name iterm count master} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# Take count of the delay buffers right ahead of an input pin away
proc undelay_clock_input {iterm count} {
  for {set index 0} {$index < $count} {incr index} {
    set net [$iterm getNet]
    set buffer [[net_driver $net] getInst]
    set feed [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $feed
  }
}

# Bring every target to the latest arrival that can be reached, by buffers
# of one step put in ahead of early targets, and, where removal is allowed,
# by delay buffers taken away ahead of late ones. Return the count of
# buffers put in and taken away.
proc match_clock_targets {targets insertion step master removal} {
  set arrivals [lmap target $targets {target_arrival $target $insertion}]

  # Give every bank the mean of the banks, so that they all get the same
  # count of buffers and stay within the spine's spread of each other
  set bank_sum 0.0
  set banks 0
  foreach target $targets arrival $arrivals {
    if {[lindex $target 1] eq "bank"} {
      set bank_sum [expr {$bank_sum + $arrival}]
      incr banks
    }
  }
  set arrivals [lmap target $targets arrival $arrivals {
    expr {[lindex $target 1] eq "bank" ? $bank_sum / $banks : $arrival}
  }]
  set floors {}
  foreach target $targets arrival $arrivals {
    set removable [expr {$removal ? [llength [clock_delays_ahead [lindex $target 0]]] : 0}]
    lappend floors [expr {$arrival - $removable * $step}]
  }
  set latest [tcl::mathfunc::max {*}$floors]
  set added 0
  set removed 0
  set block [ord::get_db_block]
  foreach target $targets arrival $arrivals {
    set iterm [lindex $target 0]
    set count [expr {int(round(($latest - $arrival) / $step))}]
    if {$count > 0} {
      set name clkdelay_[[$iterm getInst] getName]
      set serial 1
      while {[$block findInst ${name}_${serial}_1] ne "NULL"} {
        incr serial
      }
      delay_clock_input ${name}_$serial $iterm $count $master
      incr added $count
    } elseif {$count < 0 && $removal} {
      set count [expr {min(-$count, [llength [clock_delays_ahead $iterm]])}]
      undelay_clock_input $iterm $count
      incr removed $count
    }
  }
  puts [format "clock: targets from %.1f to %.1f ps, matched to %.1f ps, %d delay buffers put in, %d taken away" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $latest $added $removed]
  return [expr {$added + $removed}]
}
