# Each strip's units named in mouth_units move to the west end of the strip, where the strip's buses leave its
# channel: into the channel, or into the zone along the inner row's pins, just outside the channel's mouth. Sourced
# by flow/global_place.tcl after global placement and before the scan chains are stitched. Detailed placement gives
# the moved cells to the line buffer's region and legalizes them there.
foreach prefix [list $north_strip_prefix $south_strip_prefix] {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 6} { error "strip $prefix: [llength $macros] macros, six expected" }

  # the channel lies between the two rows whose pins face each other, the outer row turned MX below the R0 row
  set rows {}
  foreach inst $macros { dict set rows [[$inst getBBox] yMin] [list [[$inst getBBox] yMax] [$inst getOrient]] }
  set channel ""
  set keys [lsort -integer [dict keys $rows]]
  foreach lower $keys upper [lrange $keys 1 end] {
    if {$upper eq ""} break
    lassign [dict get $rows $lower] lower_top lower_orient
    if {$lower_orient eq "MX" && [lindex [dict get $rows $upper] 1] eq "R0"} { set channel [list $lower_top $upper] }
  }
  if {$channel eq ""} { error "strip $prefix: no channel between facing rows" }

  # a point 20 um inside the channel, midway between its rows, and one in the zone along the inner row's pins
  set x [expr {[tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]] + [dbu 20.0]}]
  dict set points channel [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  set core_box [$block getCoreArea]
  set middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
  set lowest [tcl::mathfunc::min {*}[dict keys $rows]]
  set highest [tcl::mathfunc::max {*}[lmap key [dict keys $rows] {lindex [dict get $rows $key] 0}]]
  set reach [dbu [expr {$macro_halo + $pin_zone / 2}]]
  dict set points zone [expr {$lowest > $middle ? $lowest - $reach : $highest + $reach}]

  foreach {unit place} $mouth_units {
    if {![dict exists $points $place]} { error "mouth unit $unit: place $place is neither channel nor zone" }
    set y [dict get $points $place]
    set moved 0
    foreach inst [$block getInsts] {
      if {[string first "$prefix$unit" [string map {\\ {}} [$inst getName]]] != 0} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      incr moved
    }
    if {!$moved} { error "no cells under $prefix$unit" }
    puts [format "%s%s: %d cells to the %s at (%.1f, %.1f) um" $prefix $unit $moved $place [um $x] [um $y]]
  }
}
