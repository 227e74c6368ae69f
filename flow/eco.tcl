set ::clock_tree_built 1
source flow/load_corners.tcl

# timing on the routed wires, extracted as sign-off extracts them
source flow/read_parasitics.tcl
timing_summary eco_before $::env(REPORTS)/eco_before.txt

# shift mode beside func, for hold repair
# The shift scenes are read ahead of the repairs, so that the nets that the repairs change get new estimates in them
# too.
set_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty [list $::env(SLOW_LIB) $::env(SRAM_SLOW_LIB)]
define_scene shift_fast -mode shift -liberty [list $::env(FAST_LIB) $::env(SRAM_FAST_LIB)]
foreach {scene rc_corner} {shift_slow slow_1p08V_125C shift_fast fast_1p32V_m40C} {
  read_spef -corner $scene $::env(SPEF_DIR)/$top.$rc_corner.spef
}
set_mode func

# repair of the routed block
# The router timer on global routes misses some long nets, so the last misses are repaired here on extracted
# wires, and only the nets that the repair touches are routed again.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The read paths of the macros are bound by their access time, and repair stops once it cannot better the worst
# path, so they are set aside while the rest is repaired.
set macro_reads [get_cells -hierarchical *u_sram.u_macro]
set_false_path -from $macro_reads
repair_timing -setup {*}$setup_repair_logic -setup_margin $eco_setup_margin
unset_path_exceptions -from $macro_reads
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental

set top_layer [lindex [split $route_layers -] end]
set bottom_layer [lindex [split $route_layers -] 0]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(REPORTS)/eco_drc.rpt -droute_time_limit $route_time_limit
filler_placement $fill_cells
global_connect
check_placement
source $::env(ROUTE_CHECKS)
write_db $::env(DB_OUT)
report_design_area
