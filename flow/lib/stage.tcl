# Stage open and save

# List the kit's LEFs, technology first, then those of any hardened blocks.
proc kit_view_lefs {} {
  set lefs [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $::vt_list {
    lappend lefs $::kit_dir/lef/asap7sc7p5t_28_[string trimright $vt VT]_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    lappend lefs $::kit_dir/lef/$macro.lef
  }
  return [concat $lefs $::block_lefs]
}

# Read the LEFs. Used by the first stage only, since a saved database
# already holds the LEF views.
proc read_kit_views {} {
  foreach lef [kit_view_lefs] {
    read_lef $lef
  }
}

# Load the timing views of each corner. Slow is the setup corner, fast the
# hold corner.
proc read_corner_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    set kit_corner [string toupper $corner]
    foreach vt $::vt_list {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
      read_liberty -corner $corner $::kit_dir/lib/NLDM/$macro.lib
    }
    foreach lib $::block_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a stage from the previous one's database, or from the netlist when
# there is none. The constraints and wire values are not kept in a database,
# so they are read in every stage.
proc stage_open {previous} {
  if {$previous eq ""} {
    read_kit_views
    read_corner_libraries
    read_verilog $::netlist
    link_design $::design
  } else {
    read_db $::build_dir/$previous.odb
    read_corner_libraries
  }
  read_sdc $::sdc_file
  source $::kit_dir/setRC.tcl
  set_dont_use $::dont_use
  puts "stage: opened [expr {$previous eq {} ? $::netlist : $previous}]"
}

# Save the database, a DEF and a netlist of the stage. The netlist leaves
# out the taps, which have no function. The database is written under a
# temporary name first, so a stage cut short leaves no finished output.
proc stage_save {name} {
  write_def $::build_dir/$name.def
  write_verilog -remove_cells [list $::tap_master] $::build_dir/$name.v
  write_db $::build_dir/$name.odb.part
  file rename -force $::build_dir/$name.odb.part $::build_dir/$name.odb
  puts "stage: saved $name"
}

# Fail the stage with a message that names what is wrong.
proc stage_fail {message} {
  puts "stage: FAIL $message"
  exit 1
}
