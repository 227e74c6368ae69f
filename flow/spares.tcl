# spare cells for metal-only changes
set spare_kinds {
  nand2 sg13g2_nand2_2
  nor2 sg13g2_nor2_2
  inv sg13g2_inv_2
  buf sg13g2_buf_2
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  xnor2 sg13g2_xnor2_1
  a22oi sg13g2_a22oi_1
  o21ai sg13g2_o21ai_1
  dfrbp sg13g2_dfrbp_1
}
set spare_tie sg13g2_tielo
set spare_pitch 200.0
set spare_units {{g_frame[0].u_window.} {g_frame[1].u_window.} {u_sequencer.}}
set spare_cells_per_group 250
set spare_unit_minimum 8
set spare_unit_reach 60.0
set spare_group_rows 4

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_master [[ord::get_db] findMaster $spare_tie]

# row spans by their lower edge
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# SRAM strips with their halos and pin zones, the placement blockages of the macro channels, and fixed cells
# The strips hold the line buffers, whose paths to and from the macros have no slack for a cell pushed aside,
# so no spare stands in them.
set keepouts {}
set strips {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set side [expr {[$box yCenter] > [$core yCenter] ? "north" : "south"}]
    if {![dict exists $strips $side]} {
      dict set strips $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $strips $side] x1 y1 x2 y2
    dict set strips $side [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  } elseif {[$inst isFixed]} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set margin [dbu [expr {$macro_halo + $pin_zone}]]
dict for {side box} $strips {
  lassign $box x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# region boxes, which a fixed group must not straddle because the legalizer cannot bring it inside
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# group footprint: the kinds dealt over spare_group_rows rows, each cell with its tie on its west side
set row_widths [lrepeat $spare_group_rows 0]
set slot 0
foreach {kind name} $spare_kinds {
  set row [expr {$slot % $spare_group_rows}]
  lset row_widths $row [expr {[lindex $row_widths $row] + [[[ord::get_db] findMaster $name] getWidth] + [$tie_master getWidth]}]
  incr slot
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {$spare_group_rows * $row_height}]

proc group_fits {x y} {
  set x2 [expr {$x + $::group_width}]
  set y2 [expr {$y + $::group_height}]
  for {set row 0} {$row < $::spare_group_rows} {incr row} {
    set row_y [expr {$y + $row * $::row_height}]
    if {![dict exists $::row_spans $row_y]} { return 0 }
    set inside 0
    foreach span [dict get $::row_spans $row_y] {
      lassign $span left right
      if {$x >= $left && $x2 <= $right} { set inside 1 }
    }
    if {!$inside} { return 0 }
  }
  foreach box $::keepouts {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} { return 0 }
  }
  foreach box $::region_boxes {
    lassign $box bx1 by1 bx2 by2
    set overlaps [expr {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1}]
    set inside [expr {$x >= $bx1 && $x2 <= $bx2 && $y >= $by1 && $y2 <= $by2}]
    if {$overlaps && !$inside} { return 0 }
  }
  return 1
}

# cell area of the global placement in square bins, so that a group takes the emptiest spot within reach and
# the legalizer moves few cells to make room for it
set bin [dbu 10.0]
set bin_area [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
  dict incr bin_area $key [expr {[$box dx] * [$box dy] / $site_width}]
}
proc crowding {x y} {
  set total 0
  for {set bx [expr {$x / $::bin}]} {$bx <= ($x + $::group_width) / $::bin} {incr bx} {
    for {set by [expr {$y / $::bin}]} {$by <= ($y + $::group_height) / $::bin} {incr by} {
      if {[dict exists $::bin_area "$bx,$by"]} { incr total [dict get $::bin_area "$bx,$by"] }
    }
  }
  return $total
}

# least crowded legal corner for a group within reach of a point, the nearer one on a tie, or nothing
proc find_spot {x y reach} {
  set best {}
  set step_x [expr {$::group_width / 2}]
  set reach [dbu $reach]
  for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $::row_height} {
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step_x} {
      set spot_x [expr {$x + $dx - $::group_width / 2}]
      set spot_y [expr {$y + $dy - $::group_height / 2}]
      set spot_x [expr {[$::core xMin] + int(floor(($spot_x - [$::core xMin]) / double($::site_width))) * $::site_width}]
      set spot_y [expr {[$::core yMin] + int(floor(($spot_y - [$::core yMin]) / double($::row_height))) * $::row_height}]
      if {![group_fits $spot_x $spot_y]} continue
      set cost [list [crowding $spot_x $spot_y] [expr {abs($dx) + abs($dy)}]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0] || \
          ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best [list {*}$cost $spot_x $spot_y]
      }
    }
  }
  if {$best eq ""} { return {} }
  lrange $best 2 3
}

# one cell of each kind, each with a tie cell of its own on every input
# The group is fixed on legal sites, so that placement makes room around it and no later repair or tree step
# moves it. The flip-flop is left without dont_touch, because the tree builder stops on a dont_touch register
# (ODB-0370). Its clock and reset are tied low, so it is held in reset and never joins the clock net.
set spare_count 0
set group_count 0
set placed_groups {}
proc spare_group {x y rule} {
  set row_x [lrepeat $::spare_group_rows $x]
  set slot 0
  foreach {kind name} $::spare_kinds {
    set n [incr ::spare_count]
    set master [[ord::get_db] findMaster $name]
    set spare [odb::dbInst_create $::block $master "spare_${kind}_$n"]
    set tie [odb::dbInst_create $::block $::tie_master "spare_tie_$n"]
    set net [odb::dbNet_create $::block "spare_tie_${n}_net"]
    [$tie findITerm L_LO] connect $net
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      [$spare findITerm [$mterm getName]] connect $net
    }

    set row [expr {$slot % $::spare_group_rows}]
    set row_y [expr {$y + $row * $::row_height}]
    set orient [lindex [dict get $::row_spans $row_y] 0 2]
    set left [lindex $row_x $row]
    foreach inst [list $tie $spare] {
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
    }
    lset row_x $row $left
    incr slot

    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    if {![$master isSequential]} { $spare setDoNotTouch 1 }
  }
  lappend ::keepouts [list $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]]
  incr ::group_count
  lappend ::placed_groups [list $rule [um $x] [um $y]]
}

# coverage: one group in every tile of the core that has rows outside the keepouts, as near its center as fits
set pitch [dbu $spare_pitch]
set coverage 0
for {set tile_y [$core yMin]} {$tile_y < [$core yMax]} {incr tile_y $pitch} {
  for {set tile_x [$core xMin]} {$tile_x < [$core xMax]} {incr tile_x $pitch} {
    set width [expr {min($pitch, [$core xMax] - $tile_x)}]
    set height [expr {min($pitch, [$core yMax] - $tile_y)}]
    set spot [find_spot [expr {$tile_x + $width / 2}] [expr {$tile_y + $height / 2}] [expr {0.4 * [um [expr {min($width, $height)}]]}]]
    if {[llength $spot]} {
      spare_group {*}$spot coverage
      incr coverage
    }
  }
}

# control units: one more group for every spare_cells_per_group cells of the unit, at least spare_unit_minimum
# The unit's placed cells are cut in two along the longer side of their spread, with the groups shared in
# proportion, until each part has one group, which goes to the part's median point.
proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
proc split_points {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {$count == 1} { return [list [list [median $xs] [median $ys]]] }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $points] * $first / $count}]
  concat [split_points [lrange $points 0 [expr {$cut - 1}]] $first] \
    [split_points [lrange $points $cut end] [expr {$count - $first}]]
}

set unit_points [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $spare_units {
    if {[string first $unit $name] == 0} {
      lassign [$inst getLocation] x y
      dict lappend unit_points $unit [list $x $y]
      break
    }
  }
}
foreach unit $spare_units {
  if {![dict exists $unit_points $unit]} { error "spare cells: no placed cell of $unit" }
  set points [dict get $unit_points $unit]
  set groups [expr {max($spare_unit_minimum, int(ceil([llength $points] / double($spare_cells_per_group))))}]
  set added 0
  foreach point [split_points $points $groups] {
    lassign $point x y
    set spot [find_spot $x $y $spare_unit_reach]
    if {![llength $spot]} {
      puts [format "spare group of %s at %.0f %.0f um left out, no room" $unit [um $x] [um $y]]
      continue
    }
    spare_group {*}$spot [string trimright $unit .]
    incr added
  }
  puts [format "spare groups in %s: %d for %d cells" [string trimright $unit .] $added [llength $points]]
}

# reach: one more group at the least crowded spot near the point of the rows that lies farthest from every group,
# until each point outside the SRAM strips is within spare_reach of a group's center
# A coverage tile takes its least crowded spot, so a tile's far corner can lie beyond the 300 um that the spare
# check allows to a cell of each kind. A group's cells lie within its footprint, so the reach from its center is
# kept shorter. The points are those of the check's grid.
set spare_reach 280.0
set reach_sample_step 40.0
set reach_spot_reach 60.0
set reach_group_limit 20
set sample_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend sample_keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend sample_keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
dict for {side box} $strips {
  lassign $box x1 y1 x2 y2
  lappend sample_keepouts [list [um [expr {$x1 - $margin}]] [um [expr {$y1 - $margin}]] [um [expr {$x2 + $margin}]] \
    [um [expr {$y2 + $margin}]]]
}
set reach_samples {}
for {set y [expr {[um [$core yMin]] + $reach_sample_step / 2}]} {$y < [um [$core yMax]]} \
  {set y [expr {$y + $reach_sample_step}]} {
  for {set x [expr {[um [$core xMin]] + $reach_sample_step / 2}]} {$x < [um [$core xMax]]} \
    {set x [expr {$x + $reach_sample_step}]} {
    set outside 1
    foreach box $sample_keepouts {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set outside 0; break }
    }
    if {$outside} { lappend reach_samples [list $x $y] }
  }
}
proc farthest_sample {} {
  set centers [lmap group $::placed_groups {
    list [expr {[lindex $group 1] + [um $::group_width] / 2}] [expr {[lindex $group 2] + [um $::group_height] / 2}]
  }]
  set farthest {0.0 0.0 0.0}
  foreach sample $::reach_samples {
    lassign $sample x y
    set nearest 1e9
    foreach center $centers {
      lassign $center cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $x $y] }
  }
  return $farthest
}
set reach_groups 0
while {1} {
  lassign [farthest_sample] distance x y
  if {$distance <= $spare_reach} break
  if {$reach_groups >= $reach_group_limit} {
    puts [format "spare reach: %d groups added, and a point at %.0f %.0f um still lies %.0f um from a group" \
      $reach_groups $x $y $distance]
    break
  }
  set spot [find_spot [dbu $x] [dbu $y] $reach_spot_reach]
  if {![llength $spot]} {
    puts [format "spare reach: no room near %.0f %.0f um, %.0f um from a group" $x $y $distance]
    break
  }
  spare_group {*}$spot reach
  incr reach_groups
}
puts [format "spare groups for reach: %d, farthest point %.0f um from a group's center" $reach_groups \
  [lindex [farthest_sample] 0]]

puts "spare groups: $coverage for coverage, [expr {$group_count - $coverage - $reach_groups}] in the control units,\
  $reach_groups for reach, $group_count in all"
puts "spare cells: $spare_count, each with its own tie cell"
set out [open $::env(REPORTS)/spare_groups.txt w]
foreach group $placed_groups {
  puts $out [format "%-22s %9.2f %9.2f" {*}$group]
}
close $out
