source flow/load.tcl
estimate_parasitics -placement

# port buffers and electrical repair
# The test controls are held by case analysis in this mode, and their nets would keep all their loads, so the
# case is lifted while the design rules are repaired.
buffer_ports
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair on placement wires
# The reset tree and the long wires to the strips are only timed once placed, so they are repaired here ahead of
# the clock tree. Logic cones are kept as synthesis built them unless setup_repair_logic lets the repair rebuild them.
estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_logic

# legal placement
source flow/regions.tcl
adopt_into_regions
detailed_placement
improve_placement

# second repair on the legal placement
# Legalization lengthens some wires over the slew limit, which the stages after the tree would repair. The design
# rules are repaired once more ahead of setup, as those stages do, so that this stage's timing forecasts theirs.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup {*}$setup_repair_logic
adopt_into_regions
detailed_placement
check_placement

estimate_parasitics -placement
write_db $::env(DB_OUT)
write_def $::env(PLACED_DEF)

# path classes
set lane_regexp [string map {%d [0-9]+} [string map {[ \\[ ] \\] . \\.} $lane_prefix]]
set lane_names {}
set reference_names {}
set macro_names {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  } elseif {[[$inst getMaster] isSequential]} {
    if {[regexp "^$lane_regexp" $plain]} {
      lappend lane_names [$inst getName]
    } elseif {[string match $reference_pattern $plain]} {
      lappend reference_names [$inst getName]
    }
  }
}
set lane_registers {}
if {[llength $lane_names]} { set lane_registers [get_cells $lane_names] }
set reference_registers {}
if {[llength $reference_names]} { set reference_registers [get_cells $reference_names] }
set macros [get_cells $macro_names]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

set report $::env(REPORTS)/place_timing.rpt
set summary $::env(REPORTS)/place_summary.txt
set classes [list \
  sram_read [list -through $macro_outputs] \
  sram_inputs [list -to $macro_inputs] \
  m_out_tready [list -from [get_ports m_out_tready]] \
  lane_stages [list -from $lane_registers -to $lane_registers] \
  reference_fanout [list -from $reference_registers -to $lane_registers] \
  input_ports [list -from [all_inputs]] \
  output_ports [list -to [all_outputs]] \
]
report_checks -path_delay max -group_path_count $paths_per_class -format end > $report
foreach {class selection} $classes {
  set out [open $report a]
  puts $out "\n== $class"
  close $out
  if {[lsearch -exact [lmap item $selection {llength $item}] 0] >= 0} {
    dict set classes $class {}
    continue
  }
  report_checks {*}$selection -path_delay max -group_path_count 1 -fields {fanout capacitance} >> $report
}

set out [open $summary w]
puts $out [format "worst setup slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "total negative setup slack %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "worst hold slack %.3f ns, ideal clocks" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach {class selection} $classes {
  set path [expr {[llength $selection] ? [lindex [find_timing_paths {*}$selection -path_delay max -group_path_count 1] 0] : ""}]
  if {$path eq ""} {
    puts $out [format "%-18s no path" $class]
  } else {
    puts $out [format "%-18s %8.3f ns  %s -> %s" $class [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# flip-flops behind clock gates
set scan_masters [dict values [dict create {*}$scan_cells]]
set gated 0
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  incr flops
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {$master eq $clock_gate_master} { incr gated; break }
    set net [[$driver findITerm A] getNet]
  }
}
puts $out [format "flip-flops behind clock gates %d of %d, %.1f%%" $gated $flops [expr {100.0 * $gated / $flops}]]
close $out
check_setup -verbose > $::env(REPORTS)/place_check_setup.rpt
report_design_area
puts [exec cat $summary]
