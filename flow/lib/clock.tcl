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
