# Trial of power recovery on the routed block, measured only: the flow does not run it (record r28).
# repair_timing -recover_power sizes cells down on paths with setup slack. The trial times the result on the block's
# extracted wires as routed and writes a DEF with the new sizes, which scripts/power.tcl then prices on the same
# activity; the wires are not routed again, so pins that move with a new size are not priced.
set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/read_parasitics.tcl
timing_summary trial_before $::env(REPORTS)/trial_before.txt

set sizes [dict create]
foreach inst [$block getInsts] {
  dict set sizes [$inst getName] [[$inst getMaster] getName]
}
repair_timing -recover_power $::env(RECOVERY_PERCENT) -setup_margin $::env(RECOVERY_MARGIN)
timing_summary trial_after $::env(REPORTS)/trial_after.txt

# cells whose size changed, and cells that the step took out
set out [open $::env(REPORTS)/resized.txt w]
set resized 0
set area_change 0.0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $sizes $name]} {
    puts $out "added $name [[$inst getMaster] getName]"
    continue
  }
  set before [dict get $sizes $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    incr resized
    set old [[ord::get_db] findMaster $before]
    set area_change [expr {$area_change + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]] \
      - [um [$old getWidth]] * [um [$old getHeight]]}]
    puts $out "resized $name $before $after"
  }
}
set removed 0
dict for {name master} $sizes {
  if {![dict exists $present $name]} {
    incr removed
    puts $out "removed $name $master"
  }
}
close $out
puts [format "trial: %d cells resized, %d removed, cell area %+.1f um2" $resized $removed $area_change]
write_def $::env(DEF_OUT)
