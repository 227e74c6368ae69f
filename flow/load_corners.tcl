source flow/settings.tcl
set_thread_count $::env(THREADS)

# slow and fast corners
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_FAST_LIB)
read_db $::env(DB_IN)

# Port budgets count from the built tree once a stage sets clock_tree_built ahead of this file.
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# wire estimates fitted to the extraction
# The platform prices wires at up to 2.5 ohm/um and a via cut at 2 ohm, where the kit's extraction reads 0.44 and 20,
# so trees balanced on its values run late on long wires and early on short nets with many vias.
foreach {corner rc_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set scale [expr {[dict get $rc_corner_scales $rc_corner] * 1e-6}]
  foreach {layer ohms attofarads} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$attofarads * $scale}]
  }
  dict for {layer ohms} $cut_resistance {
    if {$layer ne "Cont"} { set_layer_rc -corner $corner -via $layer -resistance [expr {$ohms * 1e-3}] }
  }
  lassign $signal_wire_rc ohms attofarads
  set_wire_rc -corner $corner -signal -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$attofarads * $scale}]
  lassign $clock_wire_rc ohms attofarads
  set_wire_rc -corner $corner -clock -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$attofarads * $scale}]
}
set_routing_layers -signal $route_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
file mkdir $::env(REPORTS)

# slack of each corner
proc timing_summary {stage file} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $out [format "%s %s %s worst %s ns" $stage $corner $kind $worst]
    }
  }
  puts $out [format "%s setup tns %.3f ns" $stage [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "%s hold tns %.3f ns" $stage [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $out
  puts [exec cat $file]
}

# repair settings of the tool
source $::env(REPAIR_OPTIONS)
