# Bank partition settings

# setup
set design emc_bank
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set vt_list {RVT LVT SLVT}
set macro_masters {fakeram_256x128 fakeram_32x46 fakeram7_64x256}
set corners {ss ff}
set block_lefs {}
array set block_libs {ss {} tt {} ff {}}

# Keep repair off the weakest sizes, which the kit's own flow also bars to
# ease routing, and off SLVT, whose share of all cells is capped at 28%.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL SDFL* DFFL* DFFASR* DHL* DLL* ICG*}

# floorplan
set site asap7sc7p5t
set core_margin 1.08
set min_layer M2
set max_layer M5

# The core is sized for 52% after placement. Taps and repair buffers added
# 7.8% to the netlist's cell area in the placement of run 5.
set target_utilization 0.52
set placement_allowance 0.078

# The eight data macros stand as four pairs across the middle, weight macro
# mirrored so that both pin edges face the pair channel. The pairs stand two
# sites apart, because a macro counts as wide metal on M1 to M4, and the
# kit's M4 keeps 72 nm between wide metal and any other. The row stands
# 10 um north of the middle, because the south part, where the fill and
# write-back buses meet the AXI pins, was the most crowded in the trial
# routes.
set data_master fakeram_256x128
set weight_pattern {g_macro\\?\[(\d+)\\?\]\.u_weight\.}
set momentum_pattern {g_macro\\?\[(\d+)\\?\]\.u_momentum\.}
set pair_channel 11.0
set pair_gap 0.108
set data_row_offset 10.0
set tag_master fakeram_32x46
set queue_master fakeram7_64x256
set macro_halo 1.08

# The core is widened past the macro row until the top's strip reaches 6:1,
# its height shrinking to keep 52%. The strip is built as the top's
# floorplan builds it, from the top's bands (both together), channels, end
# strips and grid.
set strip_ratio 6.0
set strip_bands 64.8
set strip_channel 12.0
set strip_end 12.0
set strip_grid 0.432

# pins, by prefix of the port name; the top's stations sit above each bank,
# so the order along an edge is left to the pin placer
set pin_layer(vertical) M5
set pin_layer(horizontal) M4
set pin_groups {
  north 0.00 0.40 free {rsp_*}
  north 0.40 0.62 free {lk_* cfg_* flush_* epoch_* ev_* rst_n}
  north 0.62 1.00 free {gb_*}
  south 0.00 0.50 free {aw_* w_*}
  south 0.50 1.00 free {ar_* r_* b_*}
  west  0.40 0.60 free {scan_en scan_in*}
  east  0.40 0.60 free {scan_out*}
}
set clock_port core_clk

# Taps every 50 um in each row, staggered by 25 um between rows. Every
# site must lie within 27 um of a tap in its own row, 3 um inside the
# kit's 30 um.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 27.0

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# scan
set scan_master_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
set sync_first_stage {sync_stage\[0\]}

# placement, spread thin so that the parts beside the macro row keep room
# for the wires that leave the channels
set place_density 0.45
set place_seed 1

# repair
set setup_margin 0.0
set scan_enable_fanout 32

# clock tree, within the bank's share of the budgets: 280 ps of insertion
# and 25 ps of skew at SS
set clock_layer M5
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_gates ICGx*_ASAP7_75t_R
set clock_cluster_size 30
set clock_cluster_diameter 50
set macro_clock_pin clk
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_latency 280
set hold_margin 5

# trial route, which keeps back the kit's own share of each layer
set route_reserve 0.25

# routing. Repair on the global routes keeps a margin for the wires to
# come. Detailed routing starts only from a global route with an overflow
# near run 9's 2,422, which the detailed router closed, and with setup
# nearly met, since ASAP7 gains 20 to 45 ps from global to detailed routes.
set port_buffer BUFx4_ASAP7_75t_R
set route_setup_margin 10
set route_overflow_limit 3000
set route_slack_floor -25
set route_violation_limit 0

# repair on the routed layout. Slew repair on the global routes, with a
# margin of 20%, added 450 buffers and took the overflow from 2,400 to over
# 6,000, so slews are repaired on the extracted wires instead.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0
# Hold keeps 6 ps in hand at FF, because flat timing over both levels read
# hold inside the bank 4 to 6 ps worse than the bank's own view.
set eco_hold_margin 6
# Clock leaves are brought within 22 ps of each other on the extracted
# wires, under the bank's skew share of 25 ps, in the first round. A
# leaf's own buffer, put once more ahead of its 30 registers, adds about
# 16 ps, where a buffer of four added 35 ps (run B16).
set clock_gate_pattern ICGx*_ASAP7_75t_*
set clock_window 22
set clock_window_step 16
set clock_window_buffer BUFx16f_ASAP7_75t_SL
set clock_window_rounds 1

# final layout, each flavour's filler beside its own cells
set fill_masters {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
