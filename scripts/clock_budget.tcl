# Clock budget over both levels

set level $::env(CHECK_LEVEL)
set check_dir $::env(CHECK_DIR)
set ::env(FLOW_NETLIST) ""
set ::env(FLOW_SDC) ""
source flow/$level/settings.tcl
source flow/lib/stage.tcl

# Limits at SS with derates, and each level's nominal share
set insertion_limit $::env(CHECK_INSERTION_LIMIT)
set skew_limit $::env(CHECK_SKEW_LIMIT)
set late_derate 1.05
set early_derate 0.95
set share_insertion [dict get {emc_bank 280.0 emc_top 270.0} $level]
set share_skew [dict get {emc_bank 25.0 emc_top 15.0} $level]
set bank_figures $check_dir/clock_emc_bank.tcl

proc fail {message} {
  puts "check: clock FAIL $message"
  exit 1
}

proc figure {text} {
  puts "clock: $::level $text"
}

# Return the rising arrival at a pin, late or early, or fail where the
# timer has none.
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no $side arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Check the inputs
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_PARASITICS)
figure "layout $database, wires from $parasitics"
if {![file exists $database]} {
  fail "no layout of $level ($database)"
}
if {$level eq "emc_top" && ![file exists $bank_figures]} {
  fail "no figures of the bank ($bank_figures), which its own run writes first"
}

# Read a DEF with the kit's views, or the router's own database, and the
# slow corner alone
if {[file extension $database] eq ".def"} {
  read_kit_views
  read_def $database
} else {
  read_db $database
}
set corners ss
read_corner_libraries

# Read the functional constraints. The bank's come without their input
# drivers, as its timing views do, because the top's tree drives its clock
# pin and its delay is already in the top's arrival there.
file mkdir $check_dir
if {$level eq "emc_bank"} {
  set sdc_copy $check_dir/clock_emc_bank.sdc
  set input [open constraints/emc_bank.sdc]
  set output [open $sdc_copy w]
  puts $output "set sdc_mode func"
  foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
  read_sdc $sdc_copy
} else {
  read_sdc constraints/$level.func.sdc
}
set_propagated_clock [all_clocks]

# Annotate the wires
if {$parasitics eq "placement"} {
  source $kit_dir/setRC.tcl
  if {[info exists clock_layer]} {
    set_wire_rc -clock -layer $clock_layer
  }
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no count of unannotated drivers from the timer"
  }
  figure "$unannotated drivers without parasitics"
  if {$unannotated > 0.01 * [sta::network_leaf_instance_count]} {
    fail "$unannotated drivers without parasitics: $parasitics does not fit $database"
  }
} else {
  fail "no parasitics of $level ($parasitics)"
}

# Collect the sinks: every register and SRAM clock pin on core_clk, and at
# the top the banks' clock pins
set sinks {}
set bank_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "emc_bank"} {
    lappend bank_pins $pin
  } else {
    lappend sinks $pin
  }
}
set is_macro [lmap pin $sinks {expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters}}]
set macro_count [llength [lsearch -all $is_macro 1]]
figure "[llength $sinks] sinks on core_clk, $macro_count of them SRAMs, [llength $bank_pins] bank clock pins"
if {[llength $sinks] == 0} {
  fail "no register clock pin on core_clk at $level"
}
if {$level eq "emc_top" && [llength $bank_pins] != 8} {
  fail "[llength $bank_pins] bank clock pins at the top, not 8"
}

# Fail where the clock port still drives sinks straight, as before the
# tree. The database escapes the brackets in a name, and the timer does not.
set sink_names {}
foreach pin [concat $sinks $bank_pins] {
  dict set sink_names [get_full_name $pin] 1
}
set direct 0
set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
foreach iterm [$port_net getITerms] {
  set name [string map {\\ ""} [$iterm getName]]
  if {[dict exists $sink_names $name]} {
    incr direct
  }
}
figure "$direct sinks on the core_clk port's own net"
if {$direct > 0} {
  fail "clock tree of $level not built: the core_clk port drives $direct sinks directly"
}

# Read the arrivals of the bank's sinks at a range of slews at its clock
# pin, with the derates and at nominal delays. The top's run takes them at
# the slew that its tree delivers there.
if {$level eq "emc_bank"} {
  set table {}
  foreach slew {0 25 50 100 150 250} {
    set_input_transition $slew [get_ports core_clk]
    set_timing_derate -early $early_derate
    set_timing_derate -late $late_derate
    set late_max [tcl::mathfunc::max {*}[lmap pin $sinks {arrival $pin max}]]
    set early_min [tcl::mathfunc::min {*}[lmap pin $sinks {arrival $pin min}]]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set nominal_early [lmap pin $sinks {arrival $pin min}]
    set nominal_late [lmap pin $sinks {arrival $pin max}]
    lassign [spread [concat $nominal_early $nominal_late]] nominal_min nominal_max
    if {$slew == 0} {
      set earliest [lindex $sinks [lsearch -exact -real $nominal_early $nominal_min]]
      set latest [lindex $sinks [lsearch -exact -real $nominal_late $nominal_max]]
      foreach group {registers SRAMs} flag {0 1} {
        set members [lsearch -all $is_macro $flag]
        set group_range($group) [spread [concat [lmap index $members {lindex $nominal_early $index}] \
          [lmap index $members {lindex $nominal_late $index}]]]
      }
    }
    figure [format "at %d ps input slew: late %.1f ps, early %.1f ps, skew %.1f ps with derates, nominal %.1f to %.1f ps" \
      $slew $late_max $early_min [expr {$late_max - $early_min}] $nominal_min $nominal_max]
    lappend table [list $slew $late_max $early_min $nominal_min $nominal_max]
  }

  # Keep the figures for the top's run
  lassign [lindex $table 0] slew late_max early_min nominal_min nominal_max
  figure [format "registers %.1f to %.1f ps, SRAMs %.1f to %.1f ps, nominal with an ideal edge" \
    {*}$group_range(registers) {*}$group_range(SRAMs)]
  figure [format "earliest sink %s at %.1f ps, latest %s at %.1f ps" \
    [get_full_name $earliest] $nominal_min [get_full_name $latest] $nominal_max]
  figure [format "share: insertion %.1f ps against %.0f ps, skew %.1f ps against %.0f ps, nominal with an ideal edge" \
    $nominal_max $share_insertion [expr {$nominal_max - $nominal_min}] $share_skew]
  set output [open $bank_figures w]
  puts $output [list array set bank [list database $database table $table]]
  close $output
  figure "figures written to $bank_figures for the top's run"
  exit 0
}

# Read each sink's arrival with the derates, then at nominal delays
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate
set late {}
set early {}
foreach pin [concat $sinks $bank_pins] {
  dict set late $pin [arrival $pin max]
  dict set early $pin [arrival $pin min]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal {}
foreach pin [concat $sinks $bank_pins] {
  dict set nominal $pin [list [arrival $pin min] [arrival $pin max]]
}

# Report the top's own sinks
lassign [spread [lmap pin $sinks {dict get $late $pin}]] late_min late_max
lassign [spread [lmap pin $sinks {dict get $early $pin}]] early_min early_max
lassign [spread [concat {*}[lmap pin $sinks {dict get $nominal $pin}]]] nominal_min nominal_max
figure [format "own sinks late %.1f to %.1f ps, early %.1f to %.1f ps, skew %.1f ps with derates" \
  $late_min $late_max $early_min $early_max [expr {$late_max - $early_min}]]
figure [format "own sinks nominal %.1f to %.1f ps, spread %.1f ps" $nominal_min $nominal_max [expr {$nominal_max - $nominal_min}]]

# Return a column of the bank's table at a slew, between its rows, or fail
# beyond its last row.
source $bank_figures
figure "bank figures from $bank(database)"
proc bank_at {slew column} {
  set rows $::bank(table)
  if {$slew > [lindex $rows end 0]} {
    fail [format "slew %.1f ps at a bank clock pin, beyond the bank's table" $slew]
  }
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    if {$slew <= [lindex $upper 0]} {
      set fraction [expr {($slew - [lindex $lower 0]) / double([lindex $upper 0] - [lindex $lower 0])}]
      return [expr {[lindex $lower $column] + $fraction * ([lindex $upper $column] - [lindex $lower $column])}]
    }
  }
}

# Add the levels at each bank pin: the top's arrival there and the bank's
# own arrivals behind it at the pin's slew
set total_late $late_max
set total_early $early_min
set pin_nominal {}
set bank_nominal {}
foreach pin $bank_pins {
  set late_slew [get_property $pin slew_max_rise]
  set early_slew [get_property $pin slew_min_rise]
  lassign [dict get $nominal $pin] low high
  set bank_late [bank_at $late_slew 1]
  figure [format "%s late %.1f ps, early %.1f ps, nominal %.1f ps, slew %.1f ps, bank sinks up to %.1f ps late behind it" \
    [get_full_name $pin] [dict get $late $pin] [dict get $early $pin] $high $late_slew $bank_late]
  set total_late [expr {max($total_late, [dict get $late $pin] + $bank_late)}]
  set total_early [expr {min($total_early, [dict get $early $pin] + [bank_at $early_slew 2])}]
  lappend pin_nominal $low $high
  lappend bank_nominal [expr {$low + [bank_at $early_slew 3]}] [expr {$high + [bank_at $late_slew 4]}]
}

# Report the top's share and how its own registers meet the banks' registers
lassign [spread $pin_nominal] pin_min pin_max
figure [format "share: insertion %.1f ps against %.0f ps, skew %.1f ps against %.0f ps, nominal to the bank pins" \
  $pin_max $share_insertion [expr {$pin_max - $pin_min}] $share_skew]
lassign [spread $bank_nominal] bank_min bank_max
figure [format "band match: own registers %.1f to %.1f ps, bank registers %.1f to %.1f ps, nominal" \
  $nominal_min $nominal_max $bank_min $bank_max]

# Judge the totals
set total_skew [expr {$total_late - $total_early}]
puts [format "clock: total insertion %.1f ps, limit %.0f ps" $total_late $insertion_limit]
puts [format "clock: total skew %.1f ps (latest late %.1f, earliest early %.1f), limit %.0f ps" \
  $total_skew $total_late $total_early $skew_limit]
set faults {}
if {$total_late > $insertion_limit} {
  lappend faults [format "insertion %.1f ps over %.0f ps" $total_late $insertion_limit]
}
if {$total_skew > $skew_limit} {
  lappend faults [format "skew %.1f ps over %.0f ps" $total_skew $skew_limit]
}
if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
puts "check: clock PASS"
