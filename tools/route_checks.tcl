# router markers and open or shorted wiring of the routed block, for flow/detail_route.tcl
# The check writes its markers to the report and returns nothing, so they are counted there.
set report $::env(REPORTS)/route_drc_check.rpt
file delete $report
detailed_route -check_only -output_drc $report
if {![file exists $report]} { error "router check wrote no report" }
set markers [regexp -all -line {^\s*violation type:} [read [set file [open $report]]]]
close $file
set faults [check_wiring]
set out [open $::env(REPORTS)/route_summary.txt w]
puts $out "router markers $markers"
puts $out "wiring faults $faults"
close $out
