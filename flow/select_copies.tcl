# Each window's copy of the sequencer's issued cycle (u_sequencer.first_issue) drives the wide selects of its window,
# which spans the middle of the core from the west band to the strips. Placement leaves the copies beside the
# sequencer in the west, pulled by their inputs, so their nets cross the window to its east end through repeaters
# (review finding T4). Their inputs have the slack to spare, so each register is moved to the mean position of the
# cells that it drives, found through the buffers and inverters of synthesis, before the scan chains are stitched.
# Sourced by flow/global_place.tcl after global placement; detailed placement legalizes the moved cells.
proc select_leaf_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$depth < 8 && [regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[select_leaf_loads $output [expr {$depth + 1}]]
        continue
      }
    }
    lappend loads $inst
  }
  return $loads
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![string match {u_sequencer.first_issue*} [string map {\\ {}} [$inst getName]]]} continue
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
  set net [$q getNet]
  set loads [select_leaf_loads $net 0]
  if {![llength $loads]} continue
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign [$load getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {$core_left + round(($sx / [llength $loads] - $core_left) / double($site_width)) * $site_width}]
  set y [expr {$core_bottom + round(($sy / [llength $loads] - $core_bottom) / double($row_height)) * $row_height}]
  lassign [$inst getLocation] x0 y0
  set distance [expr {$distance + [um [expr {abs($x - $x0) + abs($y - $y0)}]]}]
  $inst setLocation $x $y
  incr moved
}
puts [format "select copies moved to their loads: %d registers, %.0f um in all" $moved $distance]
