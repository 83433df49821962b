# Router hooks of the B0 ECO

# Let setup repair spend more area for each picosecond. At its default price
# the repair of the B0 top stopped at -17.1 ps with 99,000 um2 of the core
# free, reporting that further steps cost more than they gained.
proc eco_repair_settings {} {
  set_opt_config -area_per_period 20
  puts "eco: setup repair may spend 20% of area for 1% of the period"
}
