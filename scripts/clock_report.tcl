set ::clock_tree_built 1
source flow/load_corners.tcl

# parasitics from the wires where the design is routed
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set wired 1; break }
}
if {$wired} {
  source flow/read_parasitics.tcl
} else {
  estimate_parasitics -placement
}

proc pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2}
}

set macro_pins {}
set macro_clock_names A_CLK
if {[info exists sram_clock_companions]} { lappend macro_clock_names {*}$sram_clock_companions }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $macro_clock_names { lappend macro_pins "[$inst getName]/$name" }
}

set macro_names [lmap name $macro_pins {string map {\\ {}} $name}]
set sinks [::clock_arrival::sinks clk]
set failures {}
set macro_arrivals {}
set out [open $::env(REPORTS)/clock_report.txt w]
puts $out [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s" corner registers min mean max skew sram_min sram_max lead]
foreach corner {slow fast} {
  if {![dict exists $sinks $corner]} {
    lappend failures "no register arrivals at the $corner corner"
    continue
  }
  # the helper's sinks may hold the macro clock pins, which are reported on their own
  set times {}
  dict for {pin latency} [dict get $sinks $corner] {
    if {[string map {\\ {}} [get_full_name $pin]] ni $macro_names} { lappend times $latency }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set sram {}
  foreach name $macro_pins {
    set latency [pin_latency [get_pins $name] $corner]
    if {$latency eq ""} {
      lappend failures "no clock arrival at $name, $corner corner"
    } else {
      lappend sram $latency
      dict set macro_arrivals $name $corner $latency
    }
  }
  if {![llength $sram]} continue
  set sram_low [tcl::mathfunc::min {*}$sram]
  set sram_high [tcl::mathfunc::max {*}$sram]
  set lead [expr {$mean - $sram_high}]
  puts $out [format "%-6s %9d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $corner [llength $times] \
    $low $mean $high [expr {$high - $low}] $sram_low $sram_high $lead]
  if {$corner eq "slow" && $lead < $sram_clock_lead} {
    lappend failures [format "SRAM clock leads the mean register arrival by %.3f ns, %.3f ns needed" $lead $sram_clock_lead]
  }
  if {$high - $low <= 0.0} {
    lappend failures "no clock tree: every register has the same arrival at the $corner corner"
  }
}
# each macro's clock pins at both corners, where the settings give the macros more than A_CLK
if {[llength $macro_clock_names] > 1} {
  puts $out [format "%-58s %-10s %9s %9s" macro pin slow fast]
  foreach name $macro_pins {
    set arrivals {}
    foreach corner {slow fast} {
      if {[dict exists $macro_arrivals $name $corner]} {
        lappend arrivals [format %.3f [dict get $macro_arrivals $name $corner]]
      } else {
        lappend arrivals none
      }
    }
    set at [string last / $name]
    puts $out [format "%-58s %-10s %9s %9s" [string map {\\ {}} [string range $name 0 $at-1]] \
      [string range $name $at+1 end] {*}$arrivals]
  }
}

# local skew on the ten worst setup paths at the slow corner and the ten worst hold paths at the fast one
proc clock_pin {pin} {
  if {[get_property $pin is_port]} { return "" }
  set name [get_full_name [get_cells -of_objects $pin]]
  foreach candidate {CLK A_CLK} {
    set found [get_pins -quiet "$name/$candidate"]
    if {[llength $found]} { return $found }
  }
  return ""
}
puts $out [format "%-6s %-5s %8s %8s %8s %8s  %s" corner check slack launch capture skew endpoint]
# Recovery and removal checks at reset pins and paths from ports are left out.
foreach {corner delay check} {slow max setup fast min hold} {
  set count 0
  set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 40 -sort_by_slack]
  foreach path [lsort -real -index 1 [lmap path $paths {list $path [get_property $path slack]}]] {
    set path [lindex $path 0]
    if {$count == 10} break
    set launch [clock_pin [get_property $path startpoint]]
    set capture [clock_pin [get_property $path endpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$launch eq "" || $capture eq "" || [string match */RESET_B $endpoint]} continue
    set early [pin_latency $launch $corner]
    set late [pin_latency $capture $corner]
    if {$early eq "" || $late eq ""} {
      lappend failures "no clock arrival on the path to $endpoint, $corner corner"
      continue
    }
    puts $out [format "%-6s %-5s %8.3f %8.3f %8.3f %8.3f  %s" $corner $check [get_property $path slack] \
      $early $late [expr {$late - $early}] $endpoint]
    incr count
  }
  if {!$count} { lappend failures "no register path for local skew at the $corner corner" }
}
foreach failure $failures { puts $out "FAIL $failure" }
close $out
puts [exec cat $::env(REPORTS)/clock_report.txt]
if {[llength $failures]} { exit 1 }
