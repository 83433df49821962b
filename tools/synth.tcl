# Synthesis of one level

# Words: level, output folder, sources. The Liberty files come in
# SYNTH_LIBERTY (standard cells first, the flavour of the flops leading, the
# macros last) and the LEF files in SYNTH_LEF.
set level [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out
set_thread_count 4

# libraries
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
puts "synthesis: $level, [llength $::env(SYNTH_LIBERTY)] Liberty files"

# Bar DFFHQx4, because it has no scan twin and the flops are swapped to scan
# flops after the floorplan. Bar the scan flops, clock gates, latches and
# asynchronous flops too, since only the wrappers may place them.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* DHL* DLL* DFFASR* DFFL* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register under its own name and polarity, so that the sign-off
# check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
if {$level eq "emc_top"} {
  read_rtl -top emc_top -blackbox emc_bank {*}$sources
} else {
  read_rtl -top $level {*}$sources
}
link_design

# Keep the clock gates that the wrapper places, the always enabled ones too.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] clock gates kept"

# constraints of the functional mode
read_sdc -read_dir /opt/signoff [file join constraints $level.func.sdc]

# build
synthesize -stages [file join $out stages]
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells.txt]
report_checks -path_count 20 > [file join $out paths.txt]
write_netlist [file join $out synth.v]
puts "synthesis: [file join $out synth.v] written"
