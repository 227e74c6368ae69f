source flow/settings.tcl

# routed design around the changed cells
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the nets that the change routed again, highlighted over dimmed wiring
set nets {}
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  lappend nets $net
}
set xmin 1e12
set ymin 1e12
set xmax -1e12
set ymax -1e12
foreach net $nets {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set xmin [expr {min($xmin, [$box xMin])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymax [expr {max($ymax, [$box yMax])}]
  }
}
set margin [expr {20.0 * $dbu}]
set area [list [expr {($xmin - $margin) / $dbu}] [expr {($ymin - $margin) / $dbu}] \
  [expr {($xmax + $margin) / $dbu}] [expr {($ymax + $margin) / $dbu}]]
puts "area $area um"

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible false
foreach net $nets {
  select -type Net -name [$net getName] -highlight 0
}
save_image -area $area -resolution 0.12 $::env(PICTURE)
