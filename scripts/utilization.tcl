# Bank utilization

set target $::env(CHECK_UTILIZATION_TARGET)
set tolerance $::env(CHECK_UTILIZATION_TOLERANCE)
set ::env(FLOW_NETLIST) ""
set ::env(FLOW_SDC) ""
source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl

proc fail {message} {
  puts "check: utilization FAIL $message"
  exit 1
}

# Read the bank's DEF with the kit's views, or the router's own database.
# The eight banks of the top are placed from this one layout, so its figure
# is that of each bank.
set database $::env(CHECK_DB)
puts "utilization: emc_bank layout $database"
if {![file exists $database]} {
  fail "no layout of emc_bank ($database)"
}
if {[file extension $database] eq ".def"} {
  read_kit_views
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {[$block getName] ne "emc_bank"} {
  fail "$database holds [$block getName], not emc_bank"
}

# Add up standard cells, taps and macros. Fillers and decaps fill what is
# left and are not counted.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
array set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
array set count {cells 0 taps 0 macros 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cells
  }
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  incr count($kind)
}
foreach kind {cells taps macros fill} {
  puts [format "utilization: %-6s %6d, %9.1f um2" $kind $count($kind) $area($kind)]
}

# Compare with the target, as the floorplan check does at placement
set core_area [expr {[[$block getCoreArea] area] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "no core area in $database"
}
set utilization [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]
puts [format "utilization: %.1f%% of a core of %.1f um2, target %s%% within %s points" $utilization $core_area $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  fail [format "%.1f%% is more than %s points from %s%%" $utilization $tolerance $target]
}
puts "check: utilization PASS"
