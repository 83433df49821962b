# Bank abstract views

source flow/emc_bank/settings.tcl
source flow/lib/stage.tcl
set view $::env(FLOW_VIEW)
set view_dir $build_dir/abstract

# Load one corner only, so the view takes that corner's delays alone
if {[regexp {_(ss|tt|ff)\.lib$} $view -> corner]} {
  set corners [list $corner]
}
set ::clock_tree_built 1
stage_open 8_final

# Write the LEF with every used layer blocked over the die
if {$view eq "emc_bank.lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$view
  puts "view: wrote $view_dir/$view"
  exit 0
}

# Write the timing view of the corner on the extracted wires, with the
# clock propagated through the tree
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/final.spef
write_timing_model -corner $corner -library_name emc_bank_$corner $view_dir/$view
puts "view: wrote $view_dir/$view"
