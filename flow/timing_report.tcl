set ::clock_tree_built 1
source flow/load_corners.tcl

# timing of one mode on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(EXT_RULES)
set mode $::env(MODE)
set out [open $::env(REPORTS)/final_timing_$mode.txt w]
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $out [format "%s %s %s worst %s ns" $mode $corner $kind $worst]
  }
}
puts $out [format "%s setup tns %.3f ns" $mode [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "%s hold tns %.3f ns" $mode [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out

set paths $::env(REPORTS)/final_paths_$mode.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 5 -format end >> $paths
  report_checks -path_delay min -scene $corner -group_path_count 5 -format end >> $paths
  report_checks -path_delay max -scene $corner -fields {slew capacitance fanout} >> $paths
  report_checks -path_delay min -scene $corner -fields {slew capacitance fanout} >> $paths
}
puts [exec cat $::env(REPORTS)/final_timing_$mode.txt]
