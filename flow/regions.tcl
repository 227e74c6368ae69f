# Repair and clock buffers join no region, and the legalizer would move those that stand in one out of it. Each is given
# to the region in which it was placed.
proc adopt_into_regions {} {
  set regions {}
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }
  set adopted 0
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $regions {
      lassign $region x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "cells given to the region they stand in: $adopted"
}
