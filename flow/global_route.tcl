set ::clock_tree_built 1
source flow/load_corners.tcl

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $::env(GUIDE) -congestion_report_file $::env(REPORTS)/global_route_congestion.rpt -verbose

# congestion at the channel mouths
source flow/channel_mouths.tcl
channel_mouths $::env(GUIDE) $::env(REPORTS)/global_route_congestion.rpt $::env(REPORTS)/channel_mouths_global_route.txt

# antenna repair
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# timing on global routes
estimate_parasitics -global_routing
timing_summary global_route $::env(REPORTS)/global_route_before_repair.txt
if {[sta::worst_slack_cmd max] < $setup_margin || [sta::worst_slack_cmd min] < 0} {
  repair_timing -setup -skip_remap -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -guide_file $::env(GUIDE) -congestion_report_file $::env(REPORTS)/global_route_congestion.rpt
  estimate_parasitics -global_routing
}
timing_summary global_route $::env(REPORTS)/global_route_summary.txt
report_design_area
write_db $::env(DB_OUT)
