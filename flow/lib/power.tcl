# Power grid checks

# Fail unless both supplies are connected throughout and every macro's
# supply pins are met by vias from the grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      stage_fail "$net_name is not connected throughout: $message"
    }
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set bare 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set iterm [$inst findITerm $net_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        puts "grid: [$inst getName] $net_name pin is not on $net_name"
        incr bare
        continue
      }
      set box [$inst getBBox]
      set reached 0
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        puts "grid: [$inst getName] $net_name pins have no via from the grid"
        incr bare
      }
    }
    if {$bare > 0} {
      stage_fail "$bare macro supply pins not reached on $net_name"
    }
    puts "grid: $net_name connected, [llength $vias] vias, every macro reached"
  }
}
