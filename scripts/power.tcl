source flow/settings.tcl
set_thread_count $::env(THREADS)

# typical corner
read_liberty $::env(TYP_LIB)
read_liberty $::env(SRAM_TYP_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
read_sdc constraints/func.sdc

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
  return $cells
}

# nets left unknown
# A change between X and a value counts as no toggle, so a run that leaves registers at X understates the power.
# Unwritten SRAM words keep the read data and its buffers at X (0.7% of the nets in the idle run), while a single
# lane left at X is about 4%, so the limit lies between them.
set unknown_limit 1.0
set failures 0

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
