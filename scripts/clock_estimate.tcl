set ::clock_tree_built 1
source flow/load_corners.tcl

set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_names [string map {\\ {}} "[$inst getName]/A_CLK"] }
}

proc register_arrivals {corner} {
  set arrivals {}
  dict for {pin latency} [dict get [::clock_arrival::sinks clk] $corner] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {$name ni $::macro_names} { dict set arrivals $name $latency }
  }
  return $arrivals
}

proc spread {arrivals} {
  set times [dict values $arrivals]
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# estimates first, then the extracted wires of the same tree
estimate_parasitics -placement
set estimated [dict create slow [register_arrivals slow] fast [register_arrivals fast]]
source flow/read_parasitics.tcl
set extracted [dict create slow [register_arrivals slow] fast [register_arrivals fast]]

set out [open $::env(REPORTS)/clock_estimate.txt w]
puts $out [format "%-6s %-10s %9s %9s %9s %9s" corner parasitics min mean max spread]
foreach corner {slow fast} {
  foreach {label arrivals} [list estimate [dict get $estimated $corner] extracted [dict get $extracted $corner]] {
    lassign [spread $arrivals] low mean high
    puts $out [format "%-6s %-10s %9.3f %9.3f %9.3f %9.3f" $corner $label $low $mean $high [expr {$high - $low}]]
  }

  # each register's estimate against its extracted arrival
  set differences {}
  dict for {pin latency} [dict get $extracted $corner] {
    if {[dict exists $estimated $corner $pin]} {
      lappend differences [expr {[dict get $estimated $corner $pin] - $latency}]
    }
  }
  set count [llength $differences]
  set mean [expr {[tcl::mathop::+ {*}$differences] / $count}]
  set square 0.0
  foreach difference $differences { set square [expr {$square + ($difference - $mean) ** 2}] }
  puts $out [format "%-6s estimate minus extracted over %d registers: mean %+.3f, deviation %.3f, from %+.3f to %+.3f" \
    $corner $count $mean [expr {sqrt($square / $count)}] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
close $out
puts [exec cat $::env(REPORTS)/clock_estimate.txt]
