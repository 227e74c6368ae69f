source flow/settings.tcl
set_thread_count $::env(THREADS)

# typical corner
read_liberty $::env(TYP_LIB)
read_liberty $::env(SRAM_TYP_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]

# parasitics
# Only the routed design has a SPEF, and it also has its clock tree, so its clocks are propagated.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  set parasitics "extracted, [file tail $::env(SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics $parasitics"

# pins on every net
set nets [get_nets *]
set pin_total 0
foreach net $nets {
  incr pin_total [llength [sta::net_pins $net]]
}

# toggles of one run
# The simulator lists every net of the flat netlist under the testbench's instance of the block, and read_saif
# matches only the ports of that scope, so each net's toggles are given to every pin on the net here.
proc read_activity {file scope} {
  set toggles [dict create]
  set stack {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown count]} {
      if {[lindex $stack end] eq "NET" && [join [lsearch -all -inline -not -regexp $stack {^(NET|SAIFILE)$}] /] eq $scope} {
        dict set toggles [regsub -all {\\(.)} $name {\1}] [list $high $count $unknown]
      }
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack [regsub -all {\\(.)} $name {\1}]
    } elseif {[regexp {^\((NET|SAIFILE)$} $line -> kind]} {
      lappend stack $kind
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> value]} {
      set duration $value
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> value unit]} {
      set timescale [expr {$value * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    }
  }
  close $source
  if {![info exists duration] || ![info exists timescale] || $duration == 0} {
    puts "power: no duration or timescale in $file"
    exit 1
  }
  return [list $duration [expr {$duration * $timescale}] $toggles]
}

# power of one run
# A net that the run does not list gets no toggles, so nothing of an earlier run is left on its pins.
proc run_power {name file} {
  lassign [read_activity $file $::env(ACTIVITY_SCOPE)] duration duration_ns toggles
  set annotated 0
  set unknown_nets 0
  foreach net $::nets {
    set key [get_full_name $net]
    if {[dict exists $toggles $key] && 2 * [lindex [dict get $toggles $key] 2] > $duration} {
      incr unknown_nets
    }
    set pins [sta::net_pins $net]
    if {![llength $pins]} continue
    if {[dict exists $toggles $key]} {
      lassign [dict get $toggles $key] high count
      set_power_activity -pins $pins -density [expr {$count / $duration_ns}] -duty [expr {double($high) / $duration}]
      incr annotated [llength $pins]
    } else {
      set_power_activity -pins $pins -density 0.0 -duty 0.0
    }
  }
  set coverage [expr {100.0 * $annotated / $::pin_total}]

  set file $::env(REPORTS)/power_$name.rpt
  report_power -digits 4 > $file
  set groups [dict create]
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  close $report
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group]} {
      puts "power: no $group line in $file"
      exit 1
    }
  }
  set cells [expr {1000.0 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]
  puts [format "%-8s standard cells %7.3f mW, macros %6.3f mW, %.0f ns, activity on %.1f%% of pins" $name $cells \
    [expr {1000.0 * [dict get $groups Macro]}] $duration_ns $coverage]
  if {$coverage < 95.0} {
    puts [format "power: the %s run gives the activity of only %.1f%% of the pins (limit 95%%)" $name $coverage]
    exit 1
  }

  set unknown_share [expr {100.0 * $unknown_nets / [llength $::nets]}]
  set ok [expr {$unknown_share <= $::unknown_limit}]
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-8s unknown for over half the run: %d of %d nets, %.2f%% (limit %.1f%%) %s" $name $unknown_nets \
    [llength $::nets] $unknown_share $::unknown_limit [expr {$ok ? "pass" : "FAIL"}]]
  breakdown $name $toggles $duration $duration_ns $groups
  return $cells
}

# nets left unknown
# A change between X and a value counts as no toggle, so a run that leaves registers at X understates the power.
# Unwritten SRAM words keep the read data and its buffers at X (0.7% of the nets in the idle run), while a single
# lane left at X is about 4%, so the limit lies between them.
set unknown_limit 1.0
set failures 0

# unit of an instance from its name
# Synthesis kept the hierarchy of the lanes only, so elsewhere just the registers, their tie cells and the clock
# gates carry a unit in their names.
proc name_unit {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
    return "lane $lane"
  }
  if {[regexp {^g_frame\[(\d+)\]\.u_window\.} $name -> frame]} {
    return "window $frame"
  }
  if {[regexp {^g_frame\[(\d+)\]\.u_line_buffer\.} $name -> frame]} {
    return "line buffer $frame"
  }
  switch -glob -- $name {
    u_accumulator.* { return accumulator }
    u_normalizer.* { return normalizer }
    u_sequencer.* { return sequencer }
    u_current_in.* - u_previous_in.* - u_reset_sync.* { return "stream front end" }
    u_stream_out.* { return "output stage" }
  }
  return ""
}

proc is_macro {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

proc output_nets {inst} {
  set result {}
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend result $net
    }
  }
  return $result
}

# clock network, traced from the clock port
# Buffers and inverters pass the clock on, a clock gate passes it from CLK to GCLK, and any other pin ends the trace.
set clock_net [get_nets -of_objects [get_ports clk]]
set clock_kind [dict create]
set clock_gate_above [dict create]
set clock_children [dict create]
set flop_gate [dict create]
set flop_driver [dict create]
set clock_other_loads {}
set sram_clock_pins 0
proc trace_clock {net driver gate} {
  foreach pin [sta::net_load_pins $net] {
    if {[$pin is_top_level_port]} {
      lappend ::clock_other_loads [get_full_name $pin]
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set cell [$inst liberty_cell]
    if {[is_macro $inst]} {
      incr ::sram_clock_pins
    } elseif {[get_property $pin is_register_clock]} {
      dict set ::flop_gate $name $gate
      dict set ::flop_driver $name $driver
    } elseif {[get_property $inst ref_name] eq $::env(CLOCK_GATE) && [get_property $pin lib_pin_name] eq "CLK"} {
      dict set ::clock_kind $name gate
      dict set ::clock_gate_above $name $gate
      dict lappend ::clock_children $driver $name
      foreach output [output_nets $inst] {
        trace_clock $output $name $name
      }
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set ::clock_kind $name buffer
      dict set ::clock_gate_above $name $gate
      dict lappend ::clock_children $driver $name
      foreach output [output_nets $inst] {
        trace_clock $output $name $gate
      }
    } else {
      lappend ::clock_other_loads [get_full_name $pin]
    }
  }
}
trace_clock $clock_net "" ""
# spare flip-flops have their clock pins tied, off the tree
set unreached 0
foreach register [all_registers -edge_triggered -cells] {
  set name [get_full_name $register]
  if {![is_macro $register] && ![string match spare_* $name] && ![dict exists $flop_gate $name]} {
    incr unreached
  }
}
set gate_count [llength [lsearch -all [dict values $clock_kind] gate]]
puts [format "clock trace: %d buffers and inverters, %d gates, %d flip-flops, %d SRAM clock pins, %d other loads" \
  [expr {[dict size $clock_kind] - $gate_count}] $gate_count [dict size $flop_gate] $sram_clock_pins \
  [llength $clock_other_loads]]
if {[llength $clock_other_loads] || $unreached} {
  puts "power: the clock trace ends at [lrange $clock_other_loads 0 4] and misses $unreached registers"
  incr failures
}

# gates and flip-flops below each clock cell
set flops_driven [dict create]
dict for {flop driver} $flop_driver {
  dict incr flops_driven $driver
}
set below [dict create]
proc count_below {name} {
  if {[dict exists $::below $name]} {
    return [dict get $::below $name]
  }
  set gates 0
  set flops [expr {[dict exists $::flops_driven $name] ? [dict get $::flops_driven $name] : 0}]
  if {[dict exists $::clock_children $name]} {
    foreach child [dict get $::clock_children $name] {
      lassign [count_below $child] child_gates child_flops
      incr gates [expr {$child_gates + ([dict get $::clock_kind $child] eq "gate")}]
      incr flops $child_flops
    }
  }
  dict set ::below $name [list $gates $flops]
  return [list $gates $flops]
}

# level of each clock cell
# A gate with further gates below it is a unit gate. A buffer that leads to neither gates nor flip-flops feeds
# only SRAMs.
set clock_levels {trunk "unit gates" "gated branch" "register gates" "leaf buffers" "flip-flop clock pins" "SRAM branch"}
set clock_level [dict create]
dict for {name kind} $clock_kind {
  lassign [count_below $name] gates flops
  if {$kind eq "gate"} {
    set level [expr {$gates ? "unit gates" : "register gates"}]
  } elseif {[string match sram_clock_* $name] || ($gates == 0 && $flops == 0)} {
    set level "SRAM branch"
  } elseif {$gates} {
    set level [expr {[dict get $clock_gate_above $name] eq "" ? "trunk" : "gated branch"}]
  } else {
    set level "leaf buffers"
  }
  dict set clock_level $name $level
}

# nets that each level drives
set scene [sta::cmd_scene]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach level $clock_levels {
  dict set clock_wiring $level [list 0 0.0 0.0 0.0]
}
proc add_wiring {level net} {
  lassign [dict get $::clock_wiring $level] count wire_cap pin_cap length
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire ne "NULL"} {
    set length [expr {$length + double([$wire getLength]) / $::micron}]
  }
  dict set ::clock_wiring $level [list [incr count] [expr {$wire_cap + [$net wire_capacitance $::scene max]}] \
    [expr {$pin_cap + [$net pin_capacitance $::scene max]}] $length]
}
add_wiring trunk $clock_net
dict for {name level} $clock_level {
  foreach net [output_nets [get_cells $name]] {
    add_wiring $level $net
  }
}

# row of every instance
# A cell without a unit in its name takes the unit that most of its loads have, so each cone of logic counts with
# the registers, gates or ports that take its result. Passes go one level of logic at a time, nearest loads first.
set port_units {m_out_* "output stage" s_*_tready "stream front end"}
set label [dict create]
set instances {}
set rows {}
set pending {}
set macro_count 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set unit [name_unit $name]
  if {[is_macro $inst]} {
    dict set label $name $unit
    incr macro_count
    continue
  }
  lappend instances $inst
  if {$unit ne ""} {
    dict set label $name $unit
  }
  if {$unit eq "spare"} {
    lappend rows spare
  } elseif {[dict exists $clock_kind $name]} {
    lappend rows "clock network"
  } elseif {$unit ne ""} {
    lappend rows $unit
  } elseif {![llength [get_pins -of_objects $inst -filter "direction==output"]]} {
    lappend rows "fill, tap and antenna cells"
  } else {
    lappend rows ""
    lappend pending $name
  }
}

# unit of a clock gate that synthesis placed at the top: that of most of its flip-flops
dict for {flop gate} $flop_gate {
  if {$gate ne "" && [name_unit $gate] eq ""} {
    dict lappend gate_flop_units $gate [name_unit $flop]
  }
}
proc majority {units} {
  set votes [dict create]
  foreach unit $units {
    if {$unit ne ""} {
      dict incr votes $unit
    }
  }
  set best ""
  set most 0
  foreach unit [lsort [dict keys $votes]] {
    if {[dict get $votes $unit] > $most} {
      set best $unit
      set most [dict get $votes $unit]
    }
  }
  return $best
}
if {[info exists gate_flop_units]} {
  dict for {gate units} $gate_flop_units {
    dict set label $gate [majority $units]
  }
}

set loads [dict create]
foreach name $pending {
  set names {}
  foreach net [output_nets [get_cells $name]] {
    foreach pin [sta::net_load_pins $net] {
      if {[$pin is_top_level_port]} {
        set port [get_full_name $pin]
        foreach {pattern unit} $port_units {
          if {[string match $pattern $port]} {
            lappend names "port $port"
            dict set label "port $port" $unit
          }
        }
      } else {
        lappend names [get_full_name [$pin instance]]
      }
    }
  }
  dict set loads $name $names
}
set passes 0
while {[llength $pending]} {
  set found [dict create]
  set left {}
  foreach name $pending {
    set units {}
    foreach load [dict get $loads $name] {
      if {[dict exists $label $load]} {
        lappend units [dict get $label $load]
      }
    }
    set unit [majority $units]
    if {$unit eq ""} {
      lappend left $name
    } else {
      dict set found $name $unit
    }
  }
  if {![dict size $found]} {
    break
  }
  set label [dict merge $label $found]
  set pending $left
  incr passes
}
set index 0
foreach inst $instances {
  if {[lindex $rows $index] eq ""} {
    set name [get_full_name $inst]
    lset rows $index [expr {[dict exists $label $name] ? [dict get $label $name] : "top-level glue"}]
  }
  incr index
}
puts [format "units: %d instances, %d labelled from their loads in %d passes, %d left as top-level glue" \
  [llength $instances] [expr {[dict size $loads] - [llength $pending]}] $passes [llength $pending]]

set unit_rows {}
for {set lane 0} {$lane < 10} {incr lane} {
  lappend unit_rows "lane $lane"
}
lappend unit_rows "window 0" "window 1" "line buffer 0" "line buffer 1" accumulator normalizer sequencer \
  "stream front end" "output stage" "clock network" "top-level glue" "fill, tap and antenna cells" spare

# flip-flops with their clock and output pins
set flops {}
foreach inst $instances row $rows {
  set name [get_full_name $inst]
  if {$row ne "spare" && [dict exists $flop_gate $name]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
      } elseif {[get_property $pin direction] eq "output"} {
        set output_pin $pin
      }
    }
    lappend flops [list $inst $name $row $clock_pin [get_nets -of_objects $clock_pin] $output_pin \
      [get_nets -quiet -of_objects $output_pin]]
  }
}

# toggles and duty of a net in one run
proc net_activity {toggles net duration} {
  if {$net eq ""} {
    return {0 0.0}
  }
  set key [get_full_name $net]
  if {![dict exists $toggles $key]} {
    return {0 0.0}
  }
  lassign [dict get $toggles $key] high count
  return [list $count [expr {double($high) / $duration}]]
}

proc milliwatts {watts} {
  return [format %.3f [expr {1000.0 * $watts}]]
}

proc write_table {file header lines} {
  set channel [open $file w]
  puts $channel $header
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# power by unit and clock level, and clock-gate activity, of one run
proc breakdown {name toggles duration duration_ns groups} {
  set scene $::scene
  lassign [net_activity $toggles $::clock_net $duration] clock_toggles
  if {$clock_toggles == 0} {
    puts "power: the $name run gives no toggles of the clock net [get_full_name $::clock_net]"
    incr ::failures
    return
  }
  set cycles [expr {$clock_toggles / 2.0}]

  # every instance, summed by row and by clock level
  foreach row $::unit_rows {
    dict set unit_power $row [list 0 0 0.0 0.0 0.0 0.0]
  }
  foreach level $::clock_levels {
    dict set level_power $level [list 0 0.0 0.0 0.0 0.0]
  }
  foreach inst $::instances row $::rows {
    set cell_name [get_full_name $inst]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    lassign [dict get $unit_power $row] cells flops row_internal row_switching row_leakage row_total
    set flop [dict exists $::flop_gate $cell_name]
    dict set unit_power $row [list [incr cells] [incr flops $flop] [expr {$row_internal + $internal}] \
      [expr {$row_switching + $switching}] [expr {$row_leakage + $leakage}] [expr {$row_total + $total}]]
    if {$flop} {
      dict set flop_power $cell_name $total
    }
    if {[dict exists $::clock_level $cell_name]} {
      set level [dict get $::clock_level $cell_name]
      lassign [dict get $level_power $level] count level_internal level_switching level_leakage level_total
      dict set level_power $level [list [incr count] [expr {$level_internal + $internal}] \
        [expr {$level_switching + $switching}] [expr {$level_leakage + $leakage}] [expr {$level_total + $total}]]
    }
  }

  # rows against the check's total
  # The report gives five digits, so the rows may differ from it by half of its last digit.
  set check_total [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  set rounding [expr {0.5 * pow(10, floor(log10([dict get $groups Total])) - 4) + 0.5 * pow(10, floor(log10(max([dict get $groups Macro], 1e-12))) - 4)}]
  set sum 0.0
  set lines {}
  set lanes [list 0 0 0.0 0.0 0.0 0.0]
  foreach row $::unit_rows {
    lassign [dict get $unit_power $row] cells flops internal switching leakage total
    set sum [expr {$sum + $total}]
    lappend lines [format "%-28s %7d %6d %9s %9s %9s %9s %6.1f%%" $row $cells $flops [milliwatts $internal] \
      [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] [expr {100.0 * $total / $check_total}]]
    if {[string match "lane *" $row]} {
      set lanes [lmap value $lanes add [dict get $unit_power $row] {expr {$value + $add}}]
    }
    if {$row eq "lane 9"} {
      lassign $lanes cells flops internal switching leakage total
      lappend lines [format "%-28s %7d %6d %9s %9s %9s %9s %6.1f%%" "lanes, summed" $cells $flops \
        [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] \
        [expr {100.0 * $total / $check_total}]]
    }
  }
  set ok [expr {abs($sum - $check_total) <= $rounding}]
  lappend lines [format "%-28s %7s %6s %9s %9s %9s %9s" "sum of rows, lanes once" "" "" "" "" "" [milliwatts $sum]]
  lappend lines [format "%-28s %7s %6s %9s %9s %9s %9s" "check's total" "" "" "" "" "" [milliwatts $check_total]]
  lappend lines [format "%-28s %7d %6s %9s %9s %9s %9s" "macros, not in the rows" $::macro_count "" "" "" "" \
    [milliwatts [dict get $groups Macro]]]
  write_table $::env(REPORTS)/power_${name}_units.rpt [format "%-28s %7s %6s %9s %9s %9s %9s %7s" unit cells flops \
    "internal" "switching" "leakage" "total mW" share] $lines
  puts [format "%-8s by unit: rows %s mW, check's total %s mW (rounding %.4f) %s" $name [milliwatts $sum] \
    [milliwatts $check_total] [expr {1000.0 * $rounding}] [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr ::failures
  }
  lassign [dict get $unit_power spare] spare_cells spare_flops spare_internal spare_switching spare_leakage spare_total
  puts [format "%-8s spare cells: %d, %s mW, not in any unit" $name $spare_cells [milliwatts $spare_total]]

  # clock cells against the report's clock group
  lassign [dict get $unit_power "clock network"] clock_cells clock_flops clock_internal clock_switching clock_leakage clock_total
  set ok [expr {abs($clock_total - [dict get $groups Clock]) <= $rounding}]
  puts [format "%-8s clock network: %d cells %s mW, clock group of the report %s mW %s" $name $clock_cells \
    [milliwatts $clock_total] [milliwatts [dict get $groups Clock]] [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} {
    incr ::failures
  }

  # internal power of the flip-flops' clock pins
  # The timer gives internal power by instance. With the outputs' toggles set to zero their arcs drop out, and the
  # clock pins' own share is what then goes when their toggles are set to zero too. Each step sets every flip-flop
  # before the next reading, because a reading after every change takes the timer hours.
  set clock_pin_total 0.0
  foreach flop $::flops {
    lassign $flop inst flop_name row clock_pin clock_pin_net output_pin output_net
    lassign [net_activity $toggles $output_net $duration] output_count output_duty
    set_power_activity -pins $output_pin -density 0.0 -duty $output_duty
  }
  foreach flop $::flops {
    dict set without_output [lindex $flop 1] [lindex [sta::instance_power [lindex $flop 0] $scene] 0]
  }
  foreach flop $::flops {
    lassign $flop inst flop_name row clock_pin clock_pin_net output_pin output_net
    lassign [net_activity $toggles $clock_pin_net $duration] clock_count clock_duty
    set_power_activity -pins $clock_pin -density 0.0 -duty $clock_duty
  }
  foreach flop $::flops {
    dict set without_clock [lindex $flop 1] [lindex [sta::instance_power [lindex $flop 0] $scene] 0]
  }
  foreach flop $::flops {
    lassign $flop inst flop_name row clock_pin clock_pin_net output_pin output_net
    lassign [net_activity $toggles $clock_pin_net $duration] clock_count clock_duty
    lassign [net_activity $toggles $output_net $duration] output_count output_duty
    set_power_activity -pins $output_pin -density [expr {$output_count / $duration_ns}] -duty $output_duty
    set_power_activity -pins $clock_pin -density [expr {$clock_count / $duration_ns}] -duty $clock_duty
    set pin_power [expr {[dict get $without_output $flop_name] - [dict get $without_clock $flop_name]}]
    set clock_pin_total [expr {$clock_pin_total + $pin_power}]
    dict set flop_activity $flop_name [list $row $pin_power [expr {$clock_count / double($clock_toggles)}] \
      [expr {$output_count / $cycles}] [expr {$clock_count > 0 ? max(0.0, 1.0 - 2.0 * $output_count / $clock_count) : 0.0}]]
  }
  dict set level_power "flip-flop clock pins" [list [llength $::flops] $clock_pin_total 0.0 0.0 $clock_pin_total]

  # clock network by level
  set lines {}
  set level_sum 0.0
  foreach level $::clock_levels {
    lassign [dict get $level_power $level] count internal switching leakage total
    set level_sum [expr {$level_sum + $total}]
    if {$level eq "flip-flop clock pins"} {
      lappend lines [format "%-22s %6d %9s %9s %9s %9s %6s %9s %9s %9s" $level $count [milliwatts $internal] \
        n/a n/a [milliwatts $total] "" n/a n/a n/a]
      continue
    }
    lassign [dict get $::clock_wiring $level] nets wire_cap pin_cap length
    lappend lines [format "%-22s %6d %9s %9s %9s %9s %6d %9.2f %9.2f %9.2f" $level $count [milliwatts $internal] \
      [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] $nets [expr {$wire_cap * 1e12}] \
      [expr {$pin_cap * 1e12}] [expr {$length / 1000.0}]]
  }
  lappend lines [format "%-22s %6s %9s %9s %9s %9s" "clock network" "" "" "" "" [milliwatts $level_sum]]
  write_table $::env(REPORTS)/power_${name}_clock.rpt [format "%-22s %6s %9s %9s %9s %9s %6s %9s %9s %9s" level cells \
    internal switching leakage "total mW" nets "wire pF" "pin pF" "wire mm"] $lines
  puts [format "%-8s clock network by level: %s mW, of which %s mW in the clock pins of %d flip-flops" $name \
    [milliwatts $level_sum] [milliwatts $clock_pin_total] [llength $::flops]]

  # register clock gates
  set lines {}
  dict for {gate level} $::clock_level {
    if {$level eq "register gates"} {
      set gate_flops($gate) {}
    }
  }
  dict for {flop_name activity} $flop_activity {
    set gate [dict get $::flop_gate $flop_name]
    if {[info exists gate_flops($gate)]} {
      lappend gate_flops($gate) $flop_name
    }
  }
  foreach gate [lsort [array names gate_flops]] {
    lassign [net_activity $toggles [lindex [output_nets [get_cells $gate]] 0] $duration] gate_toggles
    set count [llength $gate_flops($gate)]
    set output_share 0.0
    set pin_power 0.0
    set idle_power 0.0
    foreach flop_name $gate_flops($gate) {
      lassign [dict get $flop_activity $flop_name] row flop_pin_power open output_rate idle_share
      set output_share [expr {$output_share + $output_rate}]
      set pin_power [expr {$pin_power + $flop_pin_power}]
      set idle_power [expr {$idle_power + $flop_pin_power * $idle_share}]
    }
    lappend lines [format "%-44s %-18s %5d %7.2f %7.2f %9.4f %9.4f" $gate [dict get $::label $gate] $count \
      [expr {100.0 * $gate_toggles / $clock_toggles}] [expr {$count ? 100.0 * $output_share / $count : 0.0}] \
      [expr {1000.0 * $pin_power}] [expr {1000.0 * $idle_power}]]
  }
  write_table $::env(REPORTS)/power_${name}_gates.rpt [format "%-44s %-18s %5s %7s %7s %9s %9s" "register clock gate" \
    unit flops "open %" "Q %" "pins mW" "unused mW"] $lines

  # register groups and units
  set table_data(group_sums) [dict create]
  set table_data(unit_sums) [dict create]
  dict for {flop_name activity} $flop_activity {
    lassign $activity row pin_power open output_rate idle_share
    set group [regsub {(\[\d+\])+$} [regsub {\$_.*$} $flop_name ""] ""]
    set group [regsub {^g_lane\[\d+\]} $group {g_lane[*]}]
    set gate [dict get $::flop_gate $flop_name]
    set kind [expr {$gate eq "" ? "ungated" : ([dict get $::clock_level $gate] eq "unit gates" ? "unit gate only" : "register gate")}]
    foreach {table key} [list group_sums $group unit_sums $row] {
      if {![dict exists $table_data($table) $key]} {
        dict set table_data($table) $key [list 0 0.0 0.0 0.0 0.0 {} 0 0 0 [expr {[string match "lane *" $row] ? "lanes" : $row}]]
      }
      lassign [dict get $table_data($table) $key] count open_sum output_sum pin_sum idle_sum gates register_gated unit_gated ungated unit
      if {$gate ne "" && $gate ni $gates} {
        lappend gates $gate
      }
      switch $kind {
        "register gate" { incr register_gated }
        "unit gate only" { incr unit_gated }
        default { incr ungated }
      }
      dict set table_data($table) $key [list [incr count] [expr {$open_sum + $open}] [expr {$output_sum + $output_rate}] \
        [expr {$pin_sum + $pin_power}] [expr {$idle_sum + $pin_power * $idle_share}] $gates $register_gated $unit_gated \
        $ungated $unit]
    }
  }
  set ranked {}
  dict for {group sums} $table_data(group_sums) {
    lappend ranked [list $group {*}$sums]
  }
  set lines {}
  foreach entry [lsort -real -decreasing -index 5 $ranked] {
    lassign $entry group count open_sum output_sum pin_sum idle_sum gates register_gated unit_gated ungated unit
    lappend lines [format "%-50s %-18s %5d %5d %7.2f %7.2f %9.4f %9.4f" $group $unit $count [llength $gates] \
      [expr {100.0 * $open_sum / $count}] [expr {100.0 * $output_sum / $count}] [expr {1000.0 * $pin_sum}] \
      [expr {1000.0 * $idle_sum}]]
  }
  write_table $::env(REPORTS)/power_${name}_registers.rpt [format "%-50s %-18s %5s %5s %7s %7s %9s %9s" \
    "register group" unit flops gates "open %" "Q %" "pins mW" "unused mW"] $lines

  # combinational power of each unit in the cycles that its registers do not load
  # The activity file has no cycle-by-cycle order, so this takes the unit's combinational power in proportion to
  # the cycles in which its flip-flops' clocks are stopped.
  set lines {}
  foreach row $::unit_rows {
    if {![dict exists $table_data(unit_sums) $row]} {
      continue
    }
    lassign [dict get $table_data(unit_sums) $row] count open_sum output_sum pin_sum idle_sum gates register_gated unit_gated ungated
    lassign [dict get $unit_power $row] cells flops internal switching leakage total
    set flop_total 0.0
    dict for {flop_name value} $flop_power {
      if {[lindex [dict get $flop_activity $flop_name] 0] eq $row} {
        set flop_total [expr {$flop_total + $value}]
      }
    }
    set logic [expr {$total - $flop_total}]
    set open [expr {$open_sum / $count}]
    lappend lines [format "%-18s %5d %6d %6d %6d %6d %7.2f %7.2f %9s %9s %9s %9s" $row [llength $gates] $count \
      $register_gated $unit_gated $ungated [expr {100.0 * $open}] [expr {100.0 * $output_sum / $count}] \
      [milliwatts $pin_sum] [milliwatts $idle_sum] [milliwatts $logic] [milliwatts [expr {$logic * (1.0 - $open)}]]]
  }
  write_table $::env(REPORTS)/power_${name}_gating.rpt [format "%-18s %5s %6s %6s %6s %6s %7s %7s %9s %9s %9s %9s" unit \
    gates flops "reg" "unit" "none" "open %" "Q %" "pins mW" "unused" "logic mW" "closed"] $lines
}

set figures [dict create]
foreach {name file} $::env(RUNS) {
  dict set figures $name [run_power $name $file]
}

# ratios against full load
set full [dict get $figures workload]
foreach {name limit} {idle 18.0 spatial 65.0} {
  set share [expr {$full > 0.0 ? 100.0 * [dict get $figures $name] / $full : 100.0}]
  set ok [expr {$full > 0.0 && $share <= $limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-8s / workload %5.1f%% (limit %.0f%%) %s" $name $share $limit [expr {$ok ? "pass" : "FAIL"}]]
}
if {$failures} {
  puts "POWER FAIL"
  exit 1
}
puts "POWER PASS"
