# Scan swap and stitching

# Swap every plain flop for its scan twin and tie the test enable to the
# scan_en port. No kit scan flop has an asynchronous reset, and the design
# has none, so the flop's own pins map one to one.
proc scan_swap {master_map enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $master_map $master_name]} {
      set scan_inst [replace_master $inst [$db findMaster [dict get $master_map $master_name]]]
      [$scan_inst findITerm SE] connect $enable_net
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
  }
  if {[llength $left] > 0} {
    stage_fail "[llength $left] flops have no scan twin, first [lindex $left 0]"
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# Replace an instance by one of another master with the same name and the
# same connections on the pins that both have. The database refuses a swap
# between masters with different pin counts.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set orient [$inst getOrient]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$new_inst findITerm $pin] connect $net
  }
  $new_inst setOrient $orient
  $new_inst setLocation {*}$location
  if {$status ne "NONE"} {
    $new_inst setPlacementStatus $status
  }
  return $new_inst
}

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Order flops by repeated nearest neighbour from a start point. The flops
# are kept in square bins, and the search widens ring by ring until no
# closer flop can lie further out.
proc nearest_neighbour_order {flops x y} {
  set bin [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach flop $flops {
    lassign $flop name fx fy
    dict lappend bins "[expr {$fx / $bin}],[expr {$fy / $bin}]" $flop
  }
  set die [[ord::get_db_block] getDieArea]
  set rings [expr {2 + max([$die dx], [$die dy]) / $bin}]
  set order {}
  for {set left [llength $flops]} {$left > 0} {incr left -1} {
    set cx [expr {$x / $bin}]
    set cy [expr {$y / $bin}]
    set best {}
    set best_distance -1
    for {set ring 0} {$ring <= $rings} {incr ring} {
      for {set ix [expr {$cx - $ring}]} {$ix <= $cx + $ring} {incr ix} {
        set step [expr {abs($ix - $cx) == $ring ? 1 : 2 * $ring}]
        for {set iy [expr {$cy - $ring}]} {$iy <= $cy + $ring} {incr iy $step} {
          if {![dict exists $bins "$ix,$iy"]} {
            continue
          }
          foreach flop [dict get $bins "$ix,$iy"] {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
              set best $flop
              set best_distance $distance
              set best_key "$ix,$iy"
            }
          }
        }
      }
      if {$best_distance >= 0 && $best_distance <= $ring * $bin} {
        break
      }
    }
    set members [dict get $bins $best_key]
    set index [lsearch -exact $members $best]
    dict set bins $best_key [lreplace $members $index $index]
    lappend order $best
    lassign $best name x y
  }
  return $order
}

# Stitch the scan flops of each listed chain by placement. A chain is an
# index of the scan_in and scan_out ports and the clock port of its flops.
# Flops of one clock are shared out into bands of equal count across the
# chain's direction, and each band is ordered from its scan_in pin. A chain
# never ends on a synchronizer's first stage.
proc scan_stitch {chains scan_masters first_stage_pattern} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  set unclocked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      incr unclocked
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list [$inst getName] $x $y]
  }
  if {$unclocked > 0} {
    stage_fail "$unclocked scan flops have no clock port"
  }

  set chains_of_clock [dict create]
  foreach {index clock} $chains {
    dict lappend chains_of_clock $clock $index
  }
  dict for {clock flops} $by_clock {
    if {![dict exists $chains_of_clock $clock]} {
      stage_fail "[llength $flops] scan flops on $clock, which has no chain"
    }
  }

  set report {}
  dict for {clock indices} $chains_of_clock {
    set flops [lsort -real -index 2 [dict get $by_clock $clock]]
    set count [llength $flops]
    set bands [llength $indices]
    set start 0
    foreach index [lsort -integer $indices] {
      set length [expr {($count - $start) / $bands}]
      incr bands -1
      set band_flops [lrange $flops $start [expr {$start + $length - 1}]]
      incr start $length
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      lassign [pin_centre $scan_in] x y
      set order [nearest_neighbour_order $band_flops $x $y]
      for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {![regexp $first_stage_pattern [lindex $order $last 0]]} {
          break
        }
      }
      if {$last >= 0} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
      }
      connect_chain $scan_in $scan_out $order
      lappend report $index $clock [llength $order]
      puts "scan: chain $index on $clock, [llength $order] flops"
    }
  }
  return $report
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Wire scan_in to the first flop, each flop's output to the next one's scan
# input, and the last flop's output to scan_out.
proc connect_chain {scan_in scan_out order} {
  set block [ord::get_db_block]
  set previous_net [$scan_in getNet]
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous_net
    }
  }
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net

  # Remove a buffer that only fed scan_out
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
}
