source flow/settings.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }

# Spares are fixed from the stage that makes them, so any move between stages fails.
set move_limit 0.0
# farthest that any point of the rows may lie from a spare of each kind
set reach_limit 300.0
set sample_step 40.0

proc value_or {dictionary args} {
  set keys [lrange $args 0 end-1]
  if {[dict exists $dictionary {*}$keys]} { return [dict get $dictionary {*}$keys] }
  return [lindex $args end]
}

set failures 0
proc fail {text} {
  puts "fail: $text"
  incr ::failures
}

# groups as the spare step placed them
set groups 0
set in [open $::env(SPARE_GROUPS)]
while {[gets $in line] >= 0} {
  if {[string trim $line] ne ""} { incr groups }
}
close $in

# spares put to use by a metal-only change, as old and new name, with the tie of each
# A used spare and its tie count as the function's, and the free ones are judged as before.
set used [dict create]
set used_ties [dict create]
set used_kinds [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set in [open $::env(SPARES_USED)]
  while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line old new
    if {![regexp {^spare_([a-z0-9]+)_(\d+)$} $old -> kind n]} { error "not a spare name: $old" }
    dict set used $old $new
    dict set used_ties "spare_tie_$n" $old
    dict incr used_kinds $kind
  }
  close $in
  puts "[dict size $used] spares used: [dict keys $used]"
}

# spares, their tie cells and the function's cells
set spares [dict create]
set ties [dict create]
set kinds [dict create]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area [dict create function 0.0 spare 0.0]
set cells [dict create function 0 spare 0]
set macros 0
set unit_cells [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^spare_tie_(\d+)$} $name -> n] && ![dict exists $used_ties $name]} {
    dict set ties $n $inst
    dict incr cells spare
    dict set area spare [expr {[dict get $area spare] + $cell_area}]
    continue
  }
  if {![dict exists $used_ties $name] && [regexp {^spare_([a-z0-9]+)_(\d+)$} $name -> kind n]} {
    dict set spares $n [list $kind $inst]
    dict incr kinds $kind
    dict incr cells spare
    dict set area spare [expr {[dict get $area spare] + $cell_area}]
    continue
  }
  if {[$master isBlock]} { incr macros }
  dict incr cells function
  dict set area function [expr {[dict get $area function] + $cell_area}]
  set plain [string map {\\ {}} $name]
  if {[regexp {^(g_lane)\[\d+\](\.[^.]+)\.} $plain -> head tail]} {
    set unit "$head\[*\]$tail"
  } elseif {[regexp {^(g_[a-z]+\[\d+\]\.[^.]+)\.} $plain -> unit]} {
  } elseif {[regexp {^(u_[^.]+)\.} $plain -> unit]} {
  } else {
    set unit "top level"
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[value_or $unit_area $unit 0.0] + $cell_area}]
}

# kinds and counts
dict for {kind count} $kinds {
  set taken [value_or $used_kinds $kind 0]
  if {$count + $taken != $groups} { fail "$count spare $kind cells and $taken used, $groups groups placed" }
}
if {[dict size $kinds] == 0} { fail "no spare cells" }
if {[dict size $ties] != [dict size $spares]} { fail "[dict size $ties] tie cells for [dict size $spares] spares" }

# ties, loads and status of each spare
set unplaced 0
set untied 0
set loaded 0
set touchable 0
set clocked 0
dict for {n entry} $spares {
  lassign $entry kind inst
  set master [$inst getMaster]
  if {![$inst isFixed]} { incr unplaced }
  if {![$master isSequential] && ![$inst isDoNotTouch]} { incr touchable }
  if {![dict exists $ties $n]} {
    incr untied
    continue
  }
  set tie [dict get $ties $n]
  if {![$tie isDoNotTouch]} { incr touchable }
  set tie_net [[$tie findITerm L_LO] getNet]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || $net ne $tie_net} {
        incr untied
        if {[$mterm getName] eq "CLK"} { incr clocked }
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      incr loaded
    }
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getInst] ne $tie && [$iterm getInst] ne $inst} { incr loaded }
    }
  }
}
foreach {count text} [list $unplaced "spares not fixed in place" $untied "spare inputs off their own tie" \
  $clocked "spare flip-flop clocks off their tie" $loaded "spare outputs or ties with other loads" \
  $touchable "spare gates or ties without dont_touch"] {
  puts "$count $text"
  if {$count} { fail $text }
}

# moves since the stage before
set positions [dict create]
dict for {n entry} $spares {
  lassign $entry kind inst
  set box [$inst getBBox]
  dict set positions [$inst getName] [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[info exists ::env(POSITIONS_IN)] && $::env(POSITIONS_IN) ne ""} {
  set in [open $::env(POSITIONS_IN)]
  set before [read $in]
  close $in
  set missing 0
  set moved 0
  set farthest 0.0
  dict for {name xy} $before {
    if {[dict exists $used $name]} {
      set inst [$block findInst [dict get $used $name]]
      if {$inst eq "NULL"} {
        incr missing
        continue
      }
      set box [$inst getBBox]
      set x1 [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y1 [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {![dict exists $positions $name]} {
      incr missing
      continue
    } else {
      lassign [dict get $positions $name] x1 y1
    }
    lassign $xy x0 y0
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance > 0} { incr moved }
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "since %s: %d spares gone, %d moved, farthest %.2f um (limit %.1f um)" \
    [file tail $::env(POSITIONS_IN)] $missing $moved $farthest $move_limit]
  if {$missing} { fail "$missing spares gone since the stage before" }
  if {$farthest > $move_limit} { fail "a spare moved [format %.2f $farthest] um" }
}
if {[info exists ::env(POSITIONS_OUT)] && $::env(POSITIONS_OUT) ne ""} {
  set out [open $::env(POSITIONS_OUT) w]
  puts $out $positions
  close $out
}

# reach of each kind over the rows outside the macros and the channel blockages
# The SRAM strips hold no spares, so their rows are measured apart and only the array outside them is judged.
set keepouts {}
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts $box
  set side [expr {[$box yCenter] > [$core yCenter] ? "north" : "south"}]
  if {![dict exists $strips $side]} { dict set strips $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  lassign [dict get $strips $side] x1 y1 x2 y2
  dict set strips $side [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
foreach blockage [$block getBlockages] { lappend keepouts [$blockage getBBox] }
set keepouts [lmap box $keepouts {list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]}]
set margin [expr {$macro_halo + $pin_zone}]
set strips [lmap {side box} $strips {
  lassign $box x1 y1 x2 y2
  list [expr {[um $x1] - $margin}] [expr {[um $y1] - $margin}] [expr {[um $x2] + $margin}] [expr {[um $y2] + $margin}]
}]
proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}
set samples [dict create array {} strips {}]
for {set y [expr {[um [$core yMin]] + $sample_step / 2}]} {$y < [um [$core yMax]]} {set y [expr {$y + $sample_step}]} {
  for {set x [expr {[um [$core xMin]] + $sample_step / 2}]} {$x < [um [$core xMax]]} {set x [expr {$x + $sample_step}]} {
    if {[inside_any $x $y $keepouts]} continue
    dict lappend samples [expr {[inside_any $x $y $strips] ? "strips" : "array"}] [list $x $y]
  }
}
set by_kind [dict create]
dict for {n entry} $spares {
  lassign $entry kind inst
  dict lappend by_kind $kind [dict get $positions [$inst getName]]
}
dict for {kind points} $by_kind {
  set reach [dict create array 0.0 strips 0.0]
  dict for {zone zone_samples} $samples {
    foreach sample $zone_samples {
      lassign $sample x y
      set nearest 1e9
      foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > [dict get $reach $zone]} { dict set reach $zone $nearest }
    }
  }
  puts [format "reach %-6s %4d cells, farthest point %.0f um in the array, %.0f um in the SRAM strips" \
    $kind [llength $points] [dict get $reach array] [dict get $reach strips]]
  if {[dict get $reach array] > $reach_limit} {
    fail "a point of the array lies [format %.0f [dict get $reach array]] um from a spare $kind"
  }
}

# spares by unit: the unit with the most cells in the spare's 50 um bin
set bin 50.0
set bin_units [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $plain] || [[$inst getMaster] isBlock]} continue
  if {[regexp {^(g_lane)\[\d+\](\.[^.]+)\.} $plain -> head tail]} {
    set unit "$head\[*\]$tail"
  } elseif {![regexp {^(g_[a-z]+\[\d+\]\.[^.]+)\.} $plain -> unit] && ![regexp {^(u_[^.]+)\.} $plain -> unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {int([um $x] / $bin)}],[expr {int([um $y] / $bin)}]"
  dict set bin_units $key $unit [expr {[value_or $bin_units $key $unit 0] + 1}]
}
set unit_spares [dict create]
set unit_spare_area [dict create]
dict for {n entry} $spares {
  lassign $entry kind inst
  lassign [dict get $positions [$inst getName]] x y
  set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
  set unit "top level"
  if {[dict exists $bin_units $key]} {
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict get $bin_units $key]] 0]
  }
  set pair_area 0.0
  foreach cell [list $inst [value_or $ties $n ""]] {
    if {$cell eq ""} continue
    set master [$cell getMaster]
    set pair_area [expr {$pair_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  dict incr unit_spares $unit 2
  dict set unit_spare_area $unit [expr {[value_or $unit_spare_area $unit 0.0] + $pair_area}]
}

puts [format "%-24s %8s %12s %8s %10s %7s" unit cells "area um2" spare "area um2" share]
foreach unit [lsort [dict keys [dict merge $unit_cells $unit_spares]]] {
  set count [value_or $unit_cells $unit 0]
  set spare_count [value_or $unit_spares $unit 0]
  puts [format "%-24s %8d %12.0f %8d %10.0f %6.2f%%" $unit $count [value_or $unit_area $unit 0.0] \
    $spare_count [value_or $unit_spare_area $unit 0.0] \
    [expr {$count ? 100.0 * $spare_count / $count : 0.0}]]
}
set function_area [dict get $area function]
set spare_area [dict get $area spare]
puts [format "cells: %d function (%d macros), %d spare (%d spares, %d ties), %d in all" \
  [dict get $cells function] $macros [dict get $cells spare] [dict size $spares] [dict size $ties] \
  [expr {[dict get $cells function] + [dict get $cells spare]}]]
puts [format "area: %.0f um2 function, %.0f um2 spare, %.0f um2 core" $function_area $spare_area $core_area]
puts [format "utilization: %.2f%% without spares, %.2f%% with spares" [expr {100.0 * $function_area / $core_area}] \
  [expr {100.0 * ($function_area + $spare_area) / $core_area}]]
if {$failures} {
  puts "SPARE CELLS FAIL"
  exit 1
}
puts "SPARE CELLS PASS"
