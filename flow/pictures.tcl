source flow/settings.tcl

# placed design
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set reports $::env(REPORTS)
set die [$block getDieArea]
set dbu [$block getDefUnits]
set whole [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution 1.0

# The viewer draws congestion only from a route of its own session, so the estimate is repeated here with the
# same layers and adjustment. The figures of record are those of the route estimate stage.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2-Metal5 $layer_adjustment
global_route -allow_congestion -congestion_iterations 10

# placement
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area $whole -resolution $resolution $reports/placement.png

# density and congestion maps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area $whole -resolution $resolution $reports/density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $whole -resolution $resolution $reports/congestion.png

# channel mouths, on the two layers by which nets leave a channel
set index 0
foreach line [split [exec cat $reports/channel_mouths.txt] "\n"] {
  if {![regexp {y ([0-9.]+) to ([0-9.]+) um, mouth at x ([0-9.]+)} $line -> bottom top mouth]} continue
  set margin 150.0
  set area [list [expr {$mouth - 2 * $margin}] [expr {$bottom - $margin}] [expr {$mouth + 2 * $margin}] [expr {$top + $margin}]]
  foreach layer {Metal3 Metal5} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -area $area -resolution 0.25 $reports/congestion_mouth_${index}_$layer.png
  }
  incr index
}
