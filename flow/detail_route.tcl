set ::clock_tree_built 1
source flow/load_corners.tcl
read_guides $::env(GUIDE)

# detailed route
set top_layer [lindex [split $route_layers -] end]
set bottom_layer [lindex [split $route_layers -] 0]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(REPORTS)/route_drc.rpt -droute_time_limit $route_time_limit

# fillers without decap
# Decap cells break Metal1 spacing in the kit's rules, so the rows get plain fill alone.
filler_placement $fill_cells
global_connect
check_placement

# router checks
# The router's own check commands are not OpenROAD's, so they stand in the tool folder.
source $::env(ROUTE_CHECKS)

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
report_design_area
