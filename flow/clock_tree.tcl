source flow/load_corners.tcl
estimate_parasitics -placement

# placement regions released
# The regions have served the placer. Kept, they push clock and repair buffers out of the lanes and channels that
# they serve, and the tree then spans the region edges.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# unit clock gates
# A gate on the clock port that drives further gates is a unit's gate.
set clock_net [[$block findBTerm clk] getNet]
set unit_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq $clock_gate_master} {
      lappend unit_gates $inst
      break
    }
  }
}

proc clock_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# middle of a gate's loads, and their span (width plus height)
proc load_middle {loads} {
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc move_gate {gate x y} {
  if {[$gate getGroup] ne "NULL"} { [$gate getGroup] removeInst $gate }
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
}

# register gates amid their flip-flops
# The placer put register gates beside their enable logic, 49 um from their flip-flops at the median. Each gate
# moves to the middle of its flip-flops, at the root of its own subtree. No gate drives its flip-flops without a
# tree: a gate holds eight flip-flops or more, and eight on one gate reached 146 to 165 ps of clock slew at the
# typical corner, over sign-off's 150 ps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master || $inst in $unit_gates} continue
  set loads [clock_loads $inst]
  set flops [lmap iterm $loads {expr {[[$iterm getInst] findITerm Q] ne "NULL"}}]
  if {![llength $loads] || 0 in $flops} continue
  lassign [load_middle $loads] x y
  move_gate $inst $x $y
}

# unit gates amid their register gates
# Each unit's gate stands in the middle of the gates that it drives, so that the units share one ungated trunk and
# no unit runs a gated branch of its own from the clock pin.
foreach gate $unit_gates {
  lassign [load_middle [clock_loads $gate]] x y
  move_gate $gate $x $y
}
detailed_placement
puts "unit clock gates amid their units: [llength $unit_gates]"

# SRAM clock pins off the register tree
# The macros get a branch of their own after the register tree is built. Where the settings name further clock pins
# of the macro, each must share the net of A_CLK and joins it on the branch, since the macro's read arc starts at
# A_CLK and a pin left on the register tree would lose the branch's lead.
set sram_clock_pins {}
set sram_companion_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lappend sram_clock_pins $pin
  if {[info exists sram_clock_companions]} {
    foreach name $sram_clock_companions {
      set companion [$inst findITerm $name]
      if {[$companion getNet] eq "NULL" || [$companion getNet] ne [$pin getNet]} {
        error "[$inst getName]/$name is not on the net of A_CLK"
      }
      dict lappend sram_companion_pins $pin $companion
      $companion disconnect
    }
  }
  $pin disconnect
}

# register tree
# Liberty's fanout limit of 8 binds the clock nets too, so every cluster is held to it.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_slew $cts_leaf_slew -max_skew $cts_max_skew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latency of a pin, midway between early and late
proc pin_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2}
}
set ::clock_tree_built 1
set sinks [::clock_arrival::sinks clk]
set mean [::clock_arrival::mean [dict get $sinks slow]]
puts [format "mean register clock arrival at the slow corner %.3f ns" $mean]

# SRAM clock branch
# Each strip gets a buffer chain from an ungated net of the register tree to a buffer beside every macro clock pin.
# A first chain from the root measures the delay per micron of such a chain. The tap is then the latest tree net
# from which the chain still reaches the pins at least sram_clock_lead ahead of the mean register arrival.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set latency [pin_latency [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]
    if {$latency eq ""} continue
    lassign [$driver getAvgXY] found_xy x y
    lappend found [list $net $latency $x $y $loads]
  }
  return $found
}

set branch_master [[ord::get_db] findMaster $sram_branch_buffer]
set branch_count 0
proc branch_buffer {x y input} {
  set name "sram_clock_[incr ::branch_count]"
  set inst [odb::dbInst_create $::block $::branch_master $name]
  set output [odb::dbNet_create $::block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_branch {first} {
  set queue [list $first]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match sram_clock_* [[$iterm getInst] getName]]} {
        lappend queue [$iterm getInst]
      }
    }
    foreach iterm [$output getITerms] { if {[$iterm getInst] ne $inst} { $iterm disconnect } }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# chain from a tap net to the middle of the strip, then one buffer per macro at its pin side
proc build_branch {tap pins} {
  lassign [lindex $tap 0] net
  lassign $tap - - x0 y0
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / double([dbu $::sram_branch_step]))))}]
  set input [lindex $tap 0]
  set first ""
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set walked [expr {$length * $stage / double($stages)}]
    set rise [expr {abs($y1 - $y0)}]
    if {$walked <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $walked : -$walked)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($walked - $rise)}]
      set y $y1
    }
    set inst [branch_buffer $x $y $input]
    if {$first eq ""} { set first $inst }
    set input [[$inst findITerm X] getNet]
  }
  foreach pin $pins {
    set macro [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] - px py
    set side [expr {$py > ([$macro yMin] + [$macro yMax]) / 2 ? 1 : -1}]
    set offset [dbu [expr {$::macro_halo + 2.0}]]
    set y [expr {$side > 0 ? [$macro yMax] + $offset : [$macro yMin] - $offset}]
    set inst [branch_buffer $px $y $input]
    $pin connect [[$inst findITerm X] getNet]
    if {[dict exists $::sram_companion_pins $pin]} {
      foreach companion [dict get $::sram_companion_pins $pin] { $companion connect [[$inst findITerm X] getNet] }
    }
  }
  list $first $length
}

proc sram_arrival {pins} {
  set times [lmap pin $pins {pin_latency [get_pins "[[$pin getInst] getName]/A_CLK"] slow}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set strips {}
foreach pin $sram_clock_pins {
  dict lappend strips [expr {[lindex [$pin getAvgXY] 2] > [[$block getCoreArea] yCenter] ? "north" : "south"}] $pin
}
set wanted [expr {$mean - $sram_clock_aim - 0.1}]
foreach side [dict keys $strips] {
  set pins [dict get $strips $side]
  set nets [tree_nets $clock_net]
  set root [lsearch -inline -index 0 $nets $clock_net]
  if {$root eq ""} { set root [lindex [lsort -real -index 1 $nets] 0] }
  lassign [build_branch $root $pins] first length
  estimate_parasitics -placement
  set arrival [sram_arrival $pins]
  set per_um [expr {($arrival - [lindex $root 1]) / [um $length]}]
  set fixed [expr {$arrival - [lindex $root 1] - $per_um * [um $length]}]
  puts [format "%s strip from the root: %.3f ns over %.0f um" $side $arrival [um $length]]

  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set candidates {}
  foreach net $nets {
    lassign $net handle latency x y loads
    if {$loads >= $cts_cluster_size || [string match sram_clock_* [$handle getName]]} continue
    set expected [expr {$latency + $per_um * [um [expr {abs($cx - $x) + abs($cy - $y)}]] + $fixed}]
    if {$expected <= $wanted && $expected > $arrival} {
      lappend candidates [list $net $expected]
    }
  }

  # the estimate misses the load of the new chain on the tap, so each choice is measured and the root kept if none holds
  set best $root
  set tries 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {[incr tries] > 4} break
    remove_branch $first
    lassign [build_branch [lindex $candidate 0] $pins] first
    estimate_parasitics -placement
    if {[sram_arrival $pins] <= $mean - $sram_clock_aim} {
      set best [lindex $candidate 0]
      break
    }
  }
  if {$best eq $root && $tries > 0} {
    remove_branch $first
    build_branch $root $pins
    estimate_parasitics -placement
  }
  puts [format "%s strip: tap %s at %.3f ns, SRAM clock %.3f ns, mean register arrival %.3f ns" \
    $side [[lindex $best 0] getName] [lindex $best 1] [sram_arrival $pins] $mean]
}
puts "SRAM clock buffers: $branch_count"
detailed_placement
estimate_parasitics -placement

# port budgets from the built tree
# The mode is named ahead of its constraints, because naming the first mode drops what it holds.
set_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary clock_tree $::env(REPORTS)/clock_tree_before_repair.txt

# repair at both corners, the test controls' nets included
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup {*}$setup_repair_logic -setup_margin $setup_margin

# hold in both modes
# The shift mode is timed under its own constraints for hold repair only, so that the tester's reset and scan
# ports are seen. With test_mode free under func instead, every reset pin falls under the 3 ns bound on rst_n.
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty [list $::env(SLOW_LIB) $::env(SRAM_SLOW_LIB)]
define_scene shift_fast -mode shift -liberty [list $::env(FAST_LIB) $::env(SRAM_FAST_LIB)]
set_mode func
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
timing_summary clock_tree $::env(REPORTS)/clock_tree_summary.txt

report_clock_latency
report_design_area
write_db $::env(DB_OUT)
