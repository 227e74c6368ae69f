# Paths from the self-test hold register to what stops the ports from edge S + 2 on: the tready registers of both
# input ports, the output register and the functional enable of every macro. The stop must rest on paths that the
# timer checks, so each group needs a timed data path from the hold register that meets setup and hold at both
# corners, and each tready register a met path to its port. The timer follows no path through the clear pins of
# the registers by default, so a stop that rests on the flush reset alone has no such path and fails here.
# A second table times the same groups with the clear arcs enabled, through the clear pins only: the arrival of
# the flush reset, for comparison. DB_IN is the routed database, SPEF_DIR its extraction, SDC the functional mode.
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/read_parasitics.tcl

# registers and pins by instance name
set hold_cells {}
set groups [dict create s_cur_tready {} s_prv_tready {} output_register {} macro_enable {}]
set clear_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[$master isBlock]} {
    dict lappend groups macro_enable [get_pins "[get_full_name [get_cells $name]]/A_MEN"]
    continue
  }
  if {![$master isSequential]} { continue }
  set cell [get_cells $name]
  set clear [get_pins -quiet -of_objects $cell -filter "name == RESET_B"]
  if {[llength $clear]} { lappend clear_pins {*}$clear }
  set data [get_pins -quiet -of_objects $cell -filter "name == D"]
  switch -glob -- $plain {
    u_flush_reset.hold* { lappend hold_cells $cell }
    u_current_in.ready_q* { dict lappend groups s_cur_tready {*}$data }
    u_previous_in.ready_q* { dict lappend groups s_prv_tready {*}$data }
    u_stream_out.m_out_t* -
    u_stream_out.out_pixels* { dict lappend groups output_register {*}$data }
  }
}

set report $::env(REPORTS)/hold_paths.txt
set details $::env(REPORTS)/hold_paths.rpt
set out [open $report w]
file delete $details
set status PASS
proc fail {message} {
  puts $::out "fail: $message"
  set ::status FAIL
}
if {[llength $hold_cells] != 1} {
  fail "[llength $hold_cells] hold registers found, 1 expected"
}
dict for {group pins} $groups {
  puts $out [format "%-16s %d endpoints" $group [llength $pins]]
  if {![llength $pins]} { fail "$group: no endpoint found" }
}
if {[dict size $groups] != 4 || [llength [dict get $groups macro_enable]] != 12} {
  fail "[llength [dict get $groups macro_enable]] macro enables found, 12 expected"
}

# worst slack of the paths that a command selects, or none
proc worst {corner delay selection} {
  set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1 -sort_by_slack {*}$selection]
  if {![llength $paths]} { return none }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
proc table_row {label selection checked} {
  set row [format "%-34s" $label]
  set misses {}
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set slack [worst $corner $delay $selection]
      append row [format " %9s" $slack]
      if {$slack eq "none" || $slack < 0.0} { lappend misses "$kind at $corner $slack" }
    }
  }
  puts $::out $row
  if {$checked && [llength $misses]} { fail "$label: [join $misses {, }]" }
  if {$checked} {
    with_output_to_variable text {report_checks -path_delay max -scene slow {*}$selection -fields {fanout}}
    set file [open $::details a]
    puts $file "$label, setup at the slow corner\n$text"
    close $file
  }
}

set head [format "%-34s %9s %9s %9s %9s" path "setup slow" "hold slow" "setup fast" "hold fast"]
if {$status eq "PASS"} {
  set hold_cell [lindex $hold_cells 0]
  puts $out "\nsynchronous paths from [get_full_name $hold_cell], slack in ns"
  puts $out $head
  foreach group {s_cur_tready s_prv_tready output_register macro_enable} {
    table_row "hold register to $group" [list -from $hold_cell -to [dict get $groups $group]] 1
  }
  foreach {group port} {s_cur_tready s_cur_tready s_prv_tready s_prv_tready} {
    set registers [get_cells -of_objects [dict get $groups $group]]
    table_row "$group register to its port" [list -from $registers -to [get_ports $port]] 1
  }

  # the same ends through the clear pins alone
  set sta_preset_clear_arcs_enabled 1
  puts $out "\nthrough the clear pins, with the clear arcs enabled, not checked"
  puts $out $head
  foreach {group ends} [list s_cur_tready [get_ports s_cur_tready] s_prv_tready [get_ports s_prv_tready] \
    output_register [dict get $groups output_register] macro_enable [dict get $groups macro_enable]] {
    set selection [list -from $hold_cell -through $clear_pins -to $ends]
    table_row "hold register to $group" $selection 0
    if {[worst slow max $selection] eq "none"} { fail "no path through the clear pins to $group" }
  }
  set sta_preset_clear_arcs_enabled 0
}

puts $out "\nHOLD PATHS $status"
close $out
puts [exec cat $report]
