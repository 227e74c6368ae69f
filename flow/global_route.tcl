set ::clock_tree_built 1
source flow/load_corners.tcl

# layer capacity
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Metal2 over the rows, the core less its placement blockages
set core [$block getCoreArea]
set cell_areas [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach blockage [$block getBlockages] {
  set cut [$blockage getBBox]
  lassign [list [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]] bx1 by1 bx2 by2
  set pieces {}
  foreach box $cell_areas {
    lassign $box x1 y1 x2 y2
    if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
      lappend pieces $box
      continue
    }
    if {$bx1 > $x1} { lappend pieces [list $x1 $y1 $bx1 $y2] }
    if {$bx2 < $x2} { lappend pieces [list $bx2 $y1 $x2 $y2] }
    if {$by1 > $y1} { lappend pieces [list [expr {max($x1, $bx1)}] $y1 [expr {min($x2, $bx2)}] $by1] }
    if {$by2 < $y2} { lappend pieces [list [expr {max($x1, $bx1)}] $by2 [expr {min($x2, $bx2)}] $y2] }
  }
  set cell_areas $pieces
}
foreach box $cell_areas {
  set_global_routing_region_adjustment [lmap value $box {um $value}] -layer Metal2 -adjustment $row_metal2_adjustment
}

# global route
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

# repair on global routes
# The repair runs in every case, because its setup and hold margins are wanted where every end already meets.
# Only the nets that it changes are routed again, because a full second route put the overflow back in places
# that the first had cleared.
global_route -start_incremental
repair_timing -setup {*}$setup_repair_logic -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
write_guides $::env(GUIDE)
estimate_parasitics -global_routing
timing_summary global_route $::env(REPORTS)/global_route_summary.txt
report_design_area
write_db $::env(DB_OUT)
