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
# percentile of the leaves. Return the nets whose pins changed.
proc balance_clock_leaves {gate_pattern width step master} {
  set leaves [clock_leaf_arrivals $gate_pattern]
  set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  set count [llength $arrivals]
  set high [lindex $arrivals [expr {int(0.99 * ($count - 1))}]]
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
