# timing of one mode at one corner, alone in the session as sign-off times it
source flow/settings.tcl
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set libraries {
  slow {SLOW_LIB SRAM_SLOW_LIB}
  typ {TYP_LIB SRAM_TYP_LIB}
  fast {FAST_LIB SRAM_FAST_LIB}
}
foreach library [dict get $libraries $role] {
  read_liberty $::env($library)
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
read_spef $::env(SPEF_DIR)/$top.$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set summary $::env(REPORTS)/final_timing_${mode}_$corner.txt
set out [open $summary w]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $out [format "%s %s %s worst %s ns" $mode $role $kind $worst]
}
puts $out [format "%s %s setup tns %.3f ns" $mode $role [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "%s %s hold tns %.3f ns" $mode $role [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach {kind delay} {setup max hold min} {
  set near [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.1]
  puts $out [format "%s %s %s endpoints within 0.1 ns %d" $mode $role $kind [llength $near]]
}
close $out

set paths $::env(REPORTS)/final_paths_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format end > $paths
report_checks -path_delay min -group_path_count 10 -format end >> $paths
report_checks -path_delay max -fields {slew capacitance fanout} >> $paths
report_checks -path_delay min -fields {slew capacitance fanout} >> $paths
puts [exec cat $summary]
