# worst setup and hold into one register pin, one mode at one corner, as the final timing reads them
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
set pin [get_pins $::env(ENDPOINT)]
if {[llength $pin] != 1} { error "no single pin $::env(ENDPOINT)" }
set line [list $::env(LABEL) $mode $role]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -to $pin -path_delay $delay -sort_by_slack]
  if {![llength $paths]} { error "no $kind path to $::env(ENDPOINT)" }
  lappend line $kind [format %.3f [get_property [lindex $paths 0] slack]]
}
set out [open $::env(OUT) w]
puts $out $line
close $out
report_checks -to $pin -path_delay max -fields {slew capacitance fanout} > [file rootname $::env(OUT)].rpt
report_checks -to $pin -path_delay min -fields {slew capacitance fanout} >> [file rootname $::env(OUT)].rpt
puts $line
