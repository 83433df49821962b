# Top level settings

# setup
set design emc_top
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(FLOW_BUILD)
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set vt_list {RVT LVT SLVT}
set macro_masters {fakeram_256x128 fakeram_32x46 fakeram7_64x256}
set corners {ss ff}
set bank_views [file join [file dirname $build_dir] emc_bank abstract]
set block_lefs [list $bank_views/emc_bank.lef]
array set block_libs [list ss $bank_views/emc_bank_ss.lib ff $bank_views/emc_bank_ff.lib]

# Keep repair off the weakest sizes, which the kit's own flow also bars to
# ease routing, and off SLVT, whose share of all cells is capped at 28%.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL SDFL* DFFL* DFFASR* DHL* DLL* ICG*}

# floorplan
set site asap7sc7p5t
set core_margin 1.08
set max_layer M7
set bank_master emc_bank
set bank_pattern {^u_bank_(\d+)$}
# About 1,050 nets cross each band at any point. Bands of 10.8 um
# overflowed the trial route by 671,887 and bands of 32.4 um by 1,811,
# against the 3,000 that the detailed router is given. With equal bands the
# north one took nine tenths of the overflow, so it is 4.32 um taller than
# the south one. Both are rounded down to 2.16 um.
set south_band 30.24
set north_band 34.56
set bank_channel 12.0
set ring_strip 12.0
set macro_halo 1.08

# Pins in the order agreed with the neighbours, listed along each edge from
# its west or south end; west edge groups are listed north to south and
# reversed. A negative bound counts back from the far end in microns.
set pin_layer(vertical) M7
set pin_layer(horizontal) M6
set pin_groups {
  north 0.20 0.50 ascending {
    req_valid req_ready req_tag* req_index*
    grad_valid grad_ready grad_last grad_index* grad_data*
  }
  north -100.0 1.00 ascending {rsp_valid rsp_ready rsp_last rsp_tag* rsp_data*}
  south 0.30 0.497 ascending {
    axi_awvalid axi_awready axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst*
    axi_wvalid axi_wready axi_wlast axi_wdata*
    axi_bvalid axi_bready axi_bid* axi_bresp*
  }
  south 0.501 0.503 ascending {core_rst_n}
  south 0.503 0.70 ascending {
    axi_arvalid axi_arready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst*
    axi_rvalid axi_rready axi_rlast axi_rid* axi_rresp* axi_rdata*
  }
  west 0.50 0.95 descending {
    ring_in_valid ring_in_frame* ring_clk ring_rst_n ring_out_valid ring_out_frame*
  }
  west 0.05 0.45 descending {scan_en scan_in* scan_out*}
}
set clock_port core_clk

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 27.0

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set upper_strap_width 0.544
set upper_strap_spacing 0.096
set upper_strap_pitch 10.8
set upper_cut_pitch {0.34 0.08}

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
# The timing-driven placement sizes some scan flops up before the stitch, so
# every size of the scan flop is stitched.
set scan_masters {}
foreach vt {R L SL} {
  foreach size {1 2 3 4} {
    lappend scan_masters SDFHx${size}_ASAP7_75t_$vt
  }
}
set scan_chains {4 core_clk 5 ring_clk}
set bank_chains {0 1 2 3}
set sync_first_stage {sync_stage\[0\]}

# Placement. The top's placed slack moves by up to 220 ps from seed to seed
# (runs/top_retiming.rst), and seed 3 gave the best of five. With the
# placer's routability mode and a density of 0.45, the stations of banks 0
# to 3 and the AXI merges spread, and the global route after repair went
# from 5,482 of overflow and -106.3 ps (density 0.60, top run R1) to 4,004
# and -56.7 ps (top run R7b, runs/top_relays.rst).
set place_density 0.45
set place_seed 3

# Clock tree. The top's share of the budgets is 270 ps of insertion and
# 15 ps of skew at the bank pins, which a spine of equal branches feeds. With
# a repeater every 96 um each stretch took about 40 ps, mostly in the
# repeater, so the bank pins were reached at 332 to 376 ps (top run 14). On
# M6 a stretch of 150 um adds about 23 ps of wire to some 22 ps of
# repeater, which brings the spine nearer 0.3 ps/um. The top's registers get
# a tree of their own, its skew bounded as in the bank.
set clock_layer M6
set spine_buffer BUFx24_ASAP7_75t_SL
set spine_step 150
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_gates ICGx*_ASAP7_75t_R
# The clock gates behind rsp_ready and the AXI readies, the response FIFO's
# and the AXI queues' entry gates, are taken off the DC sizes after the tree
# is built, because a DC gate's enable needs about 107 ps of setup at SS
# against 57 to 65 ps for the others, and B0 gives those inputs less time.
# The other gates keep the DC sizes, which drive their trees faster.
set ready_ports {rsp_ready axi_awready axi_wready axi_arready}
set ready_gate_sizes {
  ICGx2p67DC_ASAP7_75t_R ICGx3_ASAP7_75t_R
  ICGx4DC_ASAP7_75t_R ICGx4_ASAP7_75t_R
  ICGx5p33DC_ASAP7_75t_R ICGx5_ASAP7_75t_R
  ICGx6p67DC_ASAP7_75t_R ICGx5_ASAP7_75t_R
  ICGx8DC_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
set clock_cluster_size 30
set clock_cluster_diameter 50
set clock_max_skew 25
set clock_max_latency 270
# The bank's view gives 215 to 272 ps from its clock pin to its registers
# at SS. The top's registers are matched to the middle, within the
# tolerance.
set bank_clock_insertion 244
set clock_match_tolerance 10
# On routed wires the top's registers came out 33 ps (run R29) and 46 ps
# (run R31) earlier against the banks' registers than the placement's
# estimates put them, and flat timing counts the port budgets from the mean
# over both. The match therefore aims the top's registers 20 ps late on the
# estimates. Aiming all the way would put the top's latest registers after
# the banks' and raise the insertion over both levels.
set clock_match_lead 20
set hold_margin 5

# routing, with the kit's share of each layer kept back as in the bank.
# Detailed routing starts only from a global route that the detailed router
# can close, with setup nearly met. The limits were the bank's at first.
# Top runs D1 and S1 went on from 4,035 and 5,421 of overflow, every crowded
# edge with tracks left beyond the share kept back, and the detailed router
# closed both with no violations in 12 and 10 rounds. Their -41.2 and
# -89.5 ps on the global routes came to -30.1 and -40.7 ps on extracted
# wires, and one round of repair on the routed layout met setup and hold.
set min_layer M2
set route_reserve 0.25
# The router gives its clock range to the nets that feed other clock cells
# (the spine and the tree's trunks) and leaves the leaf nets on the signal
# layers. The tree is built and matched on M6 wire estimates, and with the
# full range the spine of run R29 went 99 um down to M4 on one stretch of
# the west half, so banks 0 to 3 got the clock 34 ps after banks 4 to 7.
set clock_min_layer M6
set route_setup_margin 10
set route_overflow_limit 6000
set route_slack_floor -100
set route_violation_limit 0

# repair on the routed layout, with the bank's slew and load margins. Setup
# and hold keep some time in hand, because the last detailed route follows
# the last extraction, and in run R20 the incremental route of the third
# round left a hold path at -7.6 ps where the worst had been -0.2 ps.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_hold_margin 4
set eco_rounds 4

# Repair setup until it has 4 ps in hand on the extracted wires, because
# the sign-off's session read the AXI read-data inputs of top run R23
# 3.7 ps later than the flow's last extraction did.
set eco_setup_goal 4
set eco_setup_margin 6
set port_buffer BUFx4_ASAP7_75t_R
set unbuffered_ports {core_clk ring_clk}

# Clock gates whose enables repair could not mend get a buffer ahead of their
# clock pin (runs R20 and R21). The response FIFO's entry gates take their
# enables from rsp_ready, whose input delay counts from the registers' mean
# clock arrival, while the gates sit about 190 ps up the tree, and their
# entries have over 170 ps of setup in hand both ways. The middle relay's
# data gates of ports 2 and 3 take theirs from the input stage across the
# strip, and their registers have 3 to 7 ps of setup on the paths in and
# over 550 ps on the paths out, where a later clock also adds to the hold
# into the banks.
set late_clock_gates {
  u_rsp_out.u_fifo.g_entry*.u_icg
  u_relay_middle.g_port\[2\].u_data_gate.u_icg
  u_relay_middle.g_port\[3\].u_data_gate.u_icg
}
set gate_delay_buffer BUFx4_ASAP7_75t_R
set extraction_tool openroad
set extraction_threads 4

# final layout, each flavour's filler beside its own cells
set fill_masters {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Repair aims 10 ps past the clock, because the legalization after each
# round lengthens some of the paths it mended (run 13).
set setup_margin 10.0
set scan_enable_fanout 32
