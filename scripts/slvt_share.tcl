# SLVT share over all levels

set level $::env(CHECK_LEVEL)
set check_dir $::env(CHECK_DIR)
set limit $::env(CHECK_SLVT_LIMIT)
set ::env(FLOW_NETLIST) ""
set ::env(FLOW_SDC) ""
source flow/$level/settings.tcl
source flow/lib/stage.tcl
set bank_figures $check_dir/slvt_emc_bank.tcl

proc fail {message} {
  puts "check: slvt FAIL $message"
  exit 1
}

# Read a DEF with the kit's views, or the router's own database
set database $::env(CHECK_DB)
puts "slvt: $level layout $database"
if {![file exists $database]} {
  fail "no layout of $level ($database)"
}
if {$level eq "emc_top" && ![file exists $bank_figures]} {
  fail "no counts of the bank ($bank_figures), which its own run writes first"
}
if {[file extension $database] eq ".def"} {
  read_kit_views
  read_def $database
} else {
  read_db $database
}

# Count the standard cells by threshold voltage. Taps, fillers and decaps
# have no function and are left out, as are SRAMs and banks, which are
# blocks. The kit's cell names end in _R, _L or _SL.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set count {R 0 L 0 SL 0 physical 0 blocks 0}
set banks 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr count(blocks)
    if {[$master getName] eq "emc_bank"} {
      incr banks
    }
  } elseif {[$master getType] in $physical_types} {
    incr count(physical)
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells of $level have no threshold voltage in their name, first [lindex $unknown 0]"
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]
if {$cells == 0} {
  fail "no standard cells in $database"
}
puts [format "slvt: %s %d cells, RVT %d, LVT %d, SLVT %d (%.2f%%), %d taps, fillers and decaps left out, %d blocks" \
  $level $cells $count(R) $count(L) $count(SL) [expr {100.0 * $count(SL) / $cells}] $count(physical) $count(blocks)]

# Keep the bank's counts for the top's run
if {$level eq "emc_bank"} {
  file mkdir $check_dir
  set output [open $bank_figures w]
  puts $output [list array set bank [list database $database cells $cells slvt $count(SL)]]
  close $output
  puts "slvt: emc_bank counts written to $bank_figures for the top's run"
  exit 0
}

# Add the banks' cells to the top's own
source $bank_figures
puts "slvt: bank counts from $bank(database), $banks banks at the top"
if {$banks != 8} {
  fail "$banks bank instances at the top, not 8"
}
set total_cells [expr {$banks * $bank(cells) + $cells}]
set total_slvt [expr {$banks * $bank(slvt) + $count(SL)}]
set share [expr {100.0 * $total_slvt / $total_cells}]
puts [format "slvt: all levels %d SLVT of %d cells, %.2f%%, limit %s%%" $total_slvt $total_cells $share $limit]
if {$share > $limit} {
  fail [format "share %.2f%% over %s%%" $share $limit]
}
puts "check: slvt PASS"
