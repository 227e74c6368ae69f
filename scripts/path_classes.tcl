# The worst paths of one check at one corner, one path an endpoint, for scripts/path_classes.py to sort by class,
# unit and cause. DB_IN is a stage's database; with SPEF_DIR the extracted wires of a routed block are read, else the
# placement estimates. CLOCK_TREE=1 times on the built tree (propagated clocks), as sign-off does after routing.
# SDC, CORNER (slow or fast), CHECK (setup or hold), COUNT and OUT (a file prefix) name the rest.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"}]
source flow/load_corners.tcl
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  source flow/read_parasitics.tcl
  set wires "extracted ($::env(SPEF_DIR))"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

set corner $::env(CORNER)
set delay [dict get {setup max hold min} $::env(CHECK)]
set count $::env(COUNT)
set prefix $::env(OUT)

proc location {pin} {
  if {[get_property $pin is_port]} {
    set term [$::block findBTerm [get_full_name $pin]]
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list port [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] [um $x] [um $y]]
}

# clock arrival at a pin, midway between early and late, or empty without a clock tree
proc pin_latency {pin corner} {
  if {!$::clock_tree_built} { return "" }
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2}
}

# the clock pin of a register or macro at a path's end, or empty for a port
proc clock_pin {pin} {
  if {[get_property $pin is_port]} { return "" }
  set name [get_full_name [get_cells -of_objects $pin]]
  foreach candidate {CLK A_CLK GATE_CLK} {
    set found [get_pins -quiet "$name/$candidate"]
    if {[llength $found]} { return $found }
  }
  return ""
}

set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
set paths [lrange [lsort -real -index 1 [lmap path $paths {list $path [get_property $path slack]}]] 0 [expr {$count - 1}]]
set table [open $prefix.tsv w]
puts $table "# $::env(CHECK) at $corner, $wires, SDC $::env(SDC), clock tree [expr {$::clock_tree_built ? {built} : {ideal}}]"
puts $table [join {slack startpoint start_master start_x start_y endpoint end_master end_x end_y launch capture \
  stages cell wire fanout} \t]
foreach entry $paths {
  lassign $entry path slack
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  # the data path point by point: a step that ends on an output pin is a cell's, one that ends on an input a wire's
  set cell 0.0
  set wire 0.0
  set stages 0
  set fanout 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell [expr {$cell + $step}]
        incr stages
        set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
        if {$loads > $fanout} { set fanout $loads }
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $arrival
  }
  set launch_pin [clock_pin $start]
  set capture_pin [clock_pin $end]
  set launch [expr {$launch_pin eq "" ? "" : [pin_latency $launch_pin $corner]}]
  set capture [expr {$capture_pin eq "" ? "" : [pin_latency $capture_pin $corner]}]
  foreach name {launch capture} {
    if {[set $name] ne ""} { set $name [format %.4f [set $name]] }
  }
  puts $table [join [list [format %.4f $slack] [get_full_name $start] {*}[location $start] \
    [get_full_name $end] {*}[location $end] $launch $capture $stages [format %.4f $cell] [format %.4f $wire] $fanout] \t]
}
close $table

# the worst path of each class of the timing plan, wherever it stands in the list above
# The sequencer's issued cycle (issue_t) has 48 bits; the window-1 copy holds bits 48 to 95 of first_issue.
set issue_bits 48
set macros {}
set window1 {}
set accumulator {}
set select1 {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[$master isBlock]} {
    lappend macros $name
  } elseif {[$master getName] eq $clock_gate_master} {
    lappend gates $name
  } elseif {[$master isSequential]} {
    if {[string match {g_frame\[1\].u_window.*} $plain]} { lappend window1 $name }
    if {[string match {u_accumulator.*} $plain]} { lappend accumulator $name }
    if {[regexp {^u_sequencer\.first_issue\[(\d+)\]} $plain -> bit] && $bit >= $issue_bits} { lappend select1 $name }
  }
}
proc pins_of {names filter} {
  if {![llength $names]} { return {} }
  get_pins -quiet -of_objects [get_cells $names] -filter $filter
}
proc cells_of {names} {
  if {![llength $names]} { return {} }
  get_cells $names
}
set classes [list \
  sram_read [list -through [pins_of $macros "direction == output"]] \
  sram_inputs [list -to [pins_of $macros "direction == input"]] \
  current_input [list -from [get_ports -quiet {s_cur_*}]] \
  previous_input [list -from [get_ports -quiet {s_prv_*}]] \
  output_ready [list -from [get_ports -quiet m_out_tready]] \
  outputs [list -to [all_outputs]] \
  accumulator [list -to [pins_of $accumulator "name == D"]] \
  t4_window1_select [list -from [cells_of $select1] -to [cells_of $window1]] \
  t4_select_inputs [list -to [pins_of $select1 "name == D"]] \
  clock_gate_enable [list -to [pins_of $gates "name == GATE"]] \
  reset_input [list -from [get_ports -quiet rst_n]] \
  reset_release [list -from [get_cells -quiet {u_reset_sync.stages[1]*}]] \
]
# classes of a revision's own logic from its settings, each an option and pin or port names: -from, -through or -to
if {[info exists extra_path_classes]} {
  foreach {class option names} $extra_path_classes {
    set objects [concat [get_pins -quiet $names] [get_ports -quiet $names]]
    lappend classes $class [list $option $objects]
  }
}
set out [open $prefix.classes.tsv w]
puts $out [join {class slack startpoint endpoint} \t]
foreach {class selection} $classes {
  if {[llength [lindex $selection 1]] == 0 || ([llength $selection] > 2 && [llength [lindex $selection 3]] == 0)} {
    puts $out [join [list $class none "no such pins" ""] \t]
    continue
  }
  set found [find_timing_paths {*}$selection -path_delay $delay -scene $corner -group_path_count 1]
  if {![llength $found]} {
    puts $out [join [list $class none "no path" ""] \t]
    continue
  }
  set path [lindex $found 0]
  puts $out [join [list $class [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]] \t]
}
close $out

# each macro's read and inputs
set out [open $prefix.macros.tsv w]
puts $out [join {macro read inputs} \t]
foreach name $macros {
  set cell [get_cells $name]
  set read [lindex [find_timing_paths -path_delay $delay -scene $corner \
    -through [get_pins -of_objects $cell -filter "direction == output"] -group_path_count 1] 0]
  set inputs [lindex [find_timing_paths -path_delay $delay -scene $corner \
    -to [get_pins -of_objects $cell -filter "direction == input"] -group_path_count 1] 0]
  puts $out [join [list [get_full_name $cell] [format %.4f [get_property $read slack]] \
    [format %.4f [get_property $inputs slack]]] \t]
}
close $out

# the twenty worst in full, for reading
report_checks -path_delay $delay -scene $corner -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew input_pin} -digits 4 > $prefix.rpt
puts "paths: [llength $paths] written to $prefix.tsv"
