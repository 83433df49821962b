# Router hooks

# Return the faults of the router's wiring check as pairs of kind and net.
# A ring is a closed path of the net's own metal, often through one pin
# shape of the net, and is kind ring; every open, dead end or joint is kind
# fault. A fault line that names no net of the design fails the stage.
proc wiring_faults {} {
  tee -variable report -quiet {check_wiring -verbose}
  set block [ord::get_db_block]
  set faults {}
  foreach line [split $report "\n"] {
    if {[string trim $line] eq "" || [string match {\[*} $line]} {
      continue
    }
    set found ""
    foreach word [split $line] {
      if {$word ne "" && [$block findNet $word] ne "NULL"} {
        set found $word
        break
      }
    }
    if {$found eq ""} {
      stage_fail "wiring fault without a net: $line"
    }
    lappend faults [expr {[string match "Loop *" $line] ? "ring" : "fault"}] $found
  }
  return $faults
}

# Fail on every wiring fault but a ring. The detailed router drew the
# output of one clock leaf buffer of run D1 to two points of its M1 pin,
# joined again on M3, in every one of four routes. The ring joins what
# the pin already joins, so it makes no open or short, and is listed.
proc check_routed_wiring {} {
  set rings {}
  set faults {}
  foreach {kind name} [wiring_faults] {
    if {$kind eq "ring"} {
      lappend rings $name
    } else {
      lappend faults $name
    }
  }
  if {[llength $faults] > 0} {
    stage_fail "[llength $faults] nets with wiring faults: [join $faults {, }]"
  }
  puts "route: no wiring faults, [llength $rings] nets with a ring: [join $rings {, }]"
}

# Return the number of nets with wiring faults other than rings
proc wiring_fault_count {} {
  set count 0
  foreach {kind name} [wiring_faults] {
    if {$kind ne "ring"} {
      incr count
    }
  }
  return $count
}
