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
