# Floorplan procedures

# Return the instances of one master, sorted by name.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Return a y in microns at or above the given one that lies on a row
# boundary and puts a macro's M4 pins on the M4 tracks.
proc snap_macro_y {y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(0.27 * $dbu)}]
  set track_pitch [expr {round(0.048 * $dbu)}]
  set core_y [[$block getCoreArea] yMin]
  set candidate [expr {$core_y + int(ceil(($y * $dbu - $core_y) / double($row_height))) * $row_height}]
  while {$candidate % $track_pitch != 0} {
    incr candidate $row_height
  }
  return [expr {$candidate / double($dbu)}]
}

# Return an x in microns at or below the given one on the site grid.
proc snap_site_x {x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [expr {round(0.054 * $dbu)}]
  set core_x [[$block getCoreArea] xMin]
  return [expr {($core_x + int(floor(($x * $dbu - $core_x) / double($site_width))) * $site_width) / double($dbu)}]
}

# Place one macro with its lower left corner at x y, fixed.
proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macro: %-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Fail unless every macro is fixed inside the core and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      puts "macro: [$inst getName] is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro: [$inst getName] lies outside the core"
      incr faults
    }
  }
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        puts "macro: [$a getName] overlaps [$b getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    stage_fail "$faults macro placement faults"
  }
  puts "macro: [llength $macros] macros fixed, inside the core, no overlap"
}

# Return the largest multiple of pitch at or below a value in microns.
proc grid_floor {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Return the smallest multiple of pitch at or above a value in microns.
proc grid_ceil {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Return the width and height of a site in microns.
proc site_size {site_name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {[$site getWidth] / double($dbu)}] [expr {[$site getHeight] / double($dbu)}]]
    }
  }
  stage_fail "no site $site_name"
}

# Return the area in um2 of the netlist's macros, of its cells, and of what
# the scan swap adds to the cells, each flop taking its scan twin's area.
proc netlist_areas {master_map} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro_area 0.0
  set cell_area 0.0
  set scan_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $master_map [$master getName]]} {
      set twin [$db findMaster [dict get $master_map [$master getName]]]
      set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu - $area}]
    }
  }
  return [list $macro_area $cell_area $scan_area]
}

# Return the stretch of an edge in microns from its west or south end. A
# bound is a share of the edge, or when negative a distance back from the
# far end.
proc pin_stretch {edge start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {($edge in {north south} ? [$die dx] : [$die dy]) / double($dbu)}]
  set from [expr {$start < 0 ? $length + $start : $start * $length}]
  set to [expr {$end < 0 ? $length + $end : $end * $length}]
  return [list $from $to]
}

# Return the port names that a group's patterns match, in pattern order and
# each bus from bit 0 up. A descending group is returned reversed, so that
# the list always runs along the edge from its west or south end.
proc group_port_names {order patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      stage_fail "pin group $pattern matches no port"
    }
    set bits {}
    foreach port $ports {
      set name [get_full_name $port]
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend bits [list $bit $name]
    }
    foreach pair [lsort -integer -index 0 $bits] {
      lappend names [lindex $pair 1]
    }
  }
  if {$order eq "descending"} {
    set names [lreverse $names]
  }
  return $names
}

# Put the ports of each group on a stretch of one edge. A group is: edge,
# start and end of the stretch, order (free, ascending or descending along
# the edge), patterns. An ordered group keeps the order of its patterns.
proc constrain_pin_groups {groups} {
  foreach {edge start end order patterns} $groups {
    set names [group_port_names $order $patterns]
    set side [dict get {north top south bottom west left east right} $edge]
    lassign [pin_stretch $edge $start $end] from to
    set region [format "%s:%.3f-%.3f" $side $from $to]
    if {$order eq "free"} {
      set_io_pin_constraint -pin_names $names -region $region
    } else {
      set_io_pin_constraint -pin_names $names -region $region -group -order
    }
    puts "pins: [llength $names] ports of $patterns on $region, $order"
  }
}

# Fail unless every port has a placed pin.
proc check_pins {} {
  set missing 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      puts "pins: [$bterm getName] has no pin"
      incr missing
    }
  }
  if {$missing > 0} {
    stage_fail "$missing ports without a pin"
  }
}

# Add taps to row pieces where a site lies farther than reach from a tap
# in its own row. The tap placer leaves short rows beside macros bare.
proc add_missing_taps {master reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_master [[ord::get_db] findMaster $master]
  set tap_width [$tap_master getWidth]
  set reach_dbu [expr {round($reach * $dbu)}]
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set taps {}
    if {[dict exists $taps_by_row $row_y]} {
      foreach x [dict get $taps_by_row $row_y] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          lappend taps $x
        }
      }
    }
    set taps [lsort -integer $taps]
    set covered [$box xMin]
    foreach x $taps {
      while {$x - $covered > $reach_dbu} {
        set new_x [expr {$covered + $reach_dbu - $tap_width}]
        set new_x [expr {[$box xMin] + (($new_x - [$box xMin]) / $site_width) * $site_width}]
        add_tap $master $row $new_x $added
        incr added
        set covered [expr {$new_x + $tap_width + $reach_dbu}]
      }
      set covered [expr {max($covered, $x + $tap_width + $reach_dbu)}]
    }
    while {$covered < [$box xMax]} {
      set new_x [expr {min($covered + $reach_dbu - $tap_width, [$box xMax] - $tap_width)}]
      set new_x [expr {[$box xMin] + (($new_x - [$box xMin]) / $site_width) * $site_width}]
      add_tap $master $row $new_x $added
      incr added
      set covered [expr {$new_x + $tap_width + $reach_dbu}]
    }
  }
  puts "taps: $added added in short rows"
}

# Keep a box free of cells: remove the rows that lie across it and no
# wider, with the taps and end caps in them, and block it for placement, so
# that global placement spreads no cell into it either. Only taps and end
# caps are placed this early.
proc clear_box {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] bx0 by0 bx1 by1
  set placed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
      dict lappend placed [[$inst getBBox] yMin] $inst
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $bx0 || [$row_box xMax] > $bx1 || [$row_box yMax] <= $by0 || [$row_box yMin] >= $by1} {
      continue
    }
    set by0 [expr {min($by0, [$row_box yMin])}]
    set by1 [expr {max($by1, [$row_box yMax])}]
    if {[dict exists $placed [$row_box yMin]]} {
      foreach inst [dict get $placed [$row_box yMin]] {
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] >= [$row_box xMin] && [$cell_box xMax] <= [$row_box xMax]} {
          odb::dbInst_destroy $inst
        }
      }
    }
    odb::dbRow_destroy $row
    incr rows
  }
  create_blockage -region [list $x0 [expr {$by0 / double($dbu)}] $x1 [expr {$by1 / double($dbu)}]]
  return $rows
}

proc add_tap {master row x serial} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "TAP_short_$serial"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus LOCKED
}
