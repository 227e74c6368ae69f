# Reports a list of paths stage by stage, for comparison with the same paths under other parasitics.
# PATHS holds one path a line: mode corner max|min endpoint startpoint.
set ::clock_tree_built 1
source flow/load_corners.tcl

if {$::env(PARASITICS) eq "flow"} {
  source flow/parasitics.tcl
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::env(PARASITICS) $::env(SPEF_$corner)]
  }
}

set out $::env(PATHS_OUT)
file delete $out
set list [open $::env(PATHS)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] mode corner delay endpoint startpoint
  if {$mode ne $::env(MODE)} continue
  if {[llength [get_ports -quiet $startpoint]]} {
    set from [list -from [get_ports $startpoint]]
  } else {
    set from [list -through [get_pins $startpoint]]
  }
  if {[llength [get_ports -quiet $endpoint]]} {
    set to [get_ports $endpoint]
  } else {
    set to [get_pins $endpoint]
  }
  set fh [open $out a]
  puts $fh "PATH\t$mode\t$corner\t$delay\t$endpoint\t$startpoint"
  close $fh
  report_checks -path_delay $delay -scene $corner {*}$from -to $to -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 4 >> $out
}
close $list
