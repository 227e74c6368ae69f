# design
set top chebec_nlm
set site CoreSite
set signal_layers Metal2-Metal5
set route_layers Metal2-Metal5
set macro_master RM_IHPSG13_1P_256x48_c2_bm_bist

# floorplan
# The outline is derived from synthesis while die_width is empty, and fixed here at RTL freeze.
set die_width 1942.56
set die_height 2528.82
set aspect_ratio 1.3
set target_utilization 0.62
set core_margin_x 10.08
set core_margin_y 11.34
set band_width 200.0
set channel_width 80.0
set macro_gap 5.0
set column_gap 100.0
set macro_halo 5.0
set north_strip_prefix {g_frame[0].}
set south_strip_prefix {g_frame[1].}
set lane_prefix {g_lane[%d].}
set north_lanes {0 1 2 3 4}
set south_lanes {5 6 7 8 9}
set lane_density 0.60
set pin_zone 40.0
set middle_height 200.0
set region_type EXCLUSIVE

# scan
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable scan_en
set scan_chains 8
set scan_band 20.0
set clock_gate_master sg13g2_slgcp_1

# pins
set west_pin_layer Metal3
set west_pin_file flow/west_pins.txt
set west_group_gap 40.0
set south_pin_layer Metal4
set south_pins {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  test_mode scan_en rst_n clk
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}
set south_pin_pitch 10.08
set south_pin_center 400.0
# The self-test's pins follow the south group on its layer and at its pitch, one pitch east of scan_out[7]
# (495.84 um). The last of them stands 2.4 um west of the south strip.
set south_extra_pins {
  mbist_start mbist_done
  mbist_fail[0] mbist_fail[1] mbist_fail[2] mbist_fail[3] mbist_fail[4] mbist_fail[5]
  mbist_fail[6] mbist_fail[7] mbist_fail[8] mbist_fail[9] mbist_fail[10] mbist_fail[11]
}
set south_extra_start 505.92

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 6.0

# placement
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set place_density 0.62
# Repair before routing holds slews well under the library's limit, because estimated wires read up to 10% low
# on long nets behind weak cells. The placement stage uses the same margins as the clock tree stage, so that its
# timing forecasts the routed block's.
set repair_slew_margin 70
set repair_cap_margin 50
set reference_pattern {g_frame\[0\].u_window.ref_patch*}
set paths_per_class 5

# registers fixed before global placement
# The self-test's pin registers stand beside their pins, because the test controller takes 3.1 ns of the period, and
# each macro's check registers beside its capture bank, whose word they compare. The pins lie under the south lane
# region, which takes no other cells, and nothing holds the placer to put a check beside its own bank. The port
# patterns are those of Tcl's string match.
set pin_register_ports {mbist_*}
set bank_units {u_check.}

# self-test stages at the channel mouths
# Each strip's self-test stage drives its six macros with 14 nets and stands at the mouth of the strip's channel, in
# the zone along the inner row's pins. Inside the channel its inputs and its nets to the inner row both crossed the
# mouth, and global routing overflowed 108 tracks in all against 73 from the zone (record r40).
set mouth_units {u_mbist_strip. zone}

# path classes of the self-test
set extra_path_classes {
  self_test_start -from {mbist_start}
  self_test_results -to {mbist_done mbist_fail*}
  self_test_controller -to {u_mbist.*/D}
  self_test_stages -to {*u_mbist_strip.*/D}
  macro_test_port -to {*u_macro/A_BIST_*}
  test_port_enable -to {*u_macro/A_BIST_EN}
  self_test_checks -to {*u_sram.u_check.*/D}
  function_hold -from {u_flush_reset.*/CLK}
}

# global route estimate
set layer_adjustment 0.3
set mouth_window 120.0

# clock tree
set cts_cluster_size 8
# Flip-flops' clock power changes by 1% up to a clock slew of 0.33 ns in the typical library, so leaves aim at a
# slow clock edge and take more flip-flops each, over the span of the gates' flip-flops at the 75th percentile.
# Sign-off bounds the clock slew at the registers to 150 ps at the typical corner, and leaves aimed at 0.25 ns at
# the slow corner reached 148 ps there, so they aim at 0.22 ns.
set cts_leaf_slew 0.22
set cts_cluster_diameter 200.0
set cts_max_skew 0.25
set sram_clock_lead 0.3
# the branch aims past the lead that the read path needs, for the timer that sign-off uses
set sram_clock_aim 0.5
# The north strip's chain runs 2.4 mm from the tap by the clock pin. Eight-drive buffers every 250 um took 2.08 ns
# there, later than the registers once the tree had shrunk, so the chain takes fewer and stronger stages.
set sram_branch_buffer sg13g2_buf_16
set sram_branch_step 500.0
# Each macro's test port is clocked by A_BIST_CLK, which the RTL ties to the net of A_CLK. It joins A_CLK on the
# macro's branch, because on the register tree it would arrive 0.66 ns after A_CLK.
set sram_clock_companions {A_BIST_CLK}
set hold_margin 0.1
# At global route the estimates read the worst paths 0.3 to 0.4 ns worse than extraction does, so repair before
# routing aims at no margin, and the repair on extracted wires keeps its own.
set setup_margin 0.0
# Setup repair may rebuild logic cones. With the cones kept, the accumulator's sums over the lanes came out at
# +0.197 ns, 45 stages deep against 41 in 1.1's netlist; rebuilt, the block closed at +0.423 ns with 0.7% less cell
# area (record r40).
set setup_repair_logic {}

# global route
# Metal2 is cut by 0.55 more where cells stand, which leaves 5 of its 15 tracks in a gcell for their pins. The die
# margin and the gaps between the macro columns hold no cells and keep 85%, because the nets from the east ends of
# the strips pass the macros there.
set route_adjustments {Metal2 0.15 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set row_metal2_adjustment 0.55
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# detailed route and final views
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_time_limit 3600

# repair on extracted wires
# The wires are extracted as sign-off extracts them. The margins cover only the nets that the repair reroutes, which
# it times on global routes until the stage ends.
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_slew_margin 20
set eco_cap_margin 20

# parasitics
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set rc_corner_scales {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
# Estimates before routing, fitted by scripts/wire_rc.py to the extracted routed block of release 1.0: ohm and aF per
# micron at nominal capacitance, which each corner scales as extraction does. Vias take cut_resistance.
set layer_rc {Metal2 0.44 125 Metal3 0.44 172 Metal4 0.44 161 Metal5 0.44 156}
set signal_wire_rc {0.44 162}
set clock_wire_rc {0.44 122}

# checks
set repair_allowance 0.06

# overrides for trial runs
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
  source $::env(FLOW_OVERRIDES)
}
