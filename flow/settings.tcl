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
set hold_margin 0.1
# At global route the estimates read the worst paths 0.3 to 0.4 ns worse than extraction does, so repair before
# routing aims at no margin, and the repair on extracted wires keeps its own.
set setup_margin 0.0
# Setup repair keeps the logic cones as synthesis built them; a grade may let it rebuild them.
set setup_repair_logic {-skip_remap}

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
