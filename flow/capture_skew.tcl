# Each macro's read data is captured at its pins by a bank of flip-flops behind the macro's own clock gate. Where the
# read misses capture_clock_aim, buffers go after that gate, so that its bank takes a later clock, while the paths out
# of the bank keep capture_next_floor. Hold repair follows. Sourced by flow/clock_tree.tcl once the tree is built.
proc capture_slacks {reads bank} {
  set read [get_property [lindex [find_timing_paths -path_delay max -scene slow -through $reads] 0] slack]
  set next [get_property [lindex [find_timing_paths -path_delay max -scene slow -from $bank] 0] slack]
  list $read $next
}

set report [open $::env(REPORTS)/capture_skew.txt w]
puts $report [format "%-44s %8s %8s %8s %8s %8s" macro read next read' next' buffers]
set added 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set name [string map {\\ {}} [$macro getName]]
  regsub {u_macro$} $name {} prefix
  set gate_pin [get_pins -quiet "${prefix}u_capture_gate.u_cell/GCLK"]
  if {![llength $gate_pin]} {
    puts $report "$name: no capture gate"
    continue
  }
  set reads [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set bank [get_cells -quiet "${prefix}read_data*"]
  lassign [capture_slacks $reads $bank] read next
  lassign [list $read $next] read_before next_before
  set buffers 0
  while {$read < $capture_clock_aim && $buffers < $capture_clock_stages && $next > $capture_next_floor + 0.2} {
    set net [get_nets -of_objects $gate_pin]
    incr added
    insert_buffer -buffer_cell $capture_clock_buffer -net $net -buffer_name "capture_delay_$added" \
      -net_name "capture_delay_net_$added"
    incr buffers
    estimate_parasitics -placement
    lassign [capture_slacks $reads $bank] read next
  }
  puts $report [format "%-44s %8.3f %8.3f %8.3f %8.3f %8d" $prefix $read_before $next_before $read $next $buffers]
}
close $report
puts "capture bank clock buffers: $added"
puts [exec cat $::env(REPORTS)/capture_skew.txt]
