# Bank abstract views

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
set view $::env(FLOW_VIEW)
set view_dir $build_dir/abstract

# Load one corner only, so the view takes that corner's delays alone
if {[regexp {_(ss|tt|ff)\.lib$} $view -> corner]} {
  set corners [list $corner]
}
stage_open 5_place

# Write the LEF with every used layer blocked over the die
if {$view eq "emc_bank.lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$view
  puts "view: wrote $view_dir/$view"
  exit 0
}

# Write the timing view of the corner
estimate_parasitics -placement
write_timing_model -corner $corner -library_name emc_bank_$corner $view_dir/$view
puts "view: wrote $view_dir/$view"
