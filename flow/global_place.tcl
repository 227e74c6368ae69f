source flow/load.tcl

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_left [[$block getCoreArea] xMin]
set core_bottom [[$block getCoreArea] yMin]

# tie cells beside their loads
repair_tie_fanout -separation 1 -max_fanout 8 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 1 -max_fanout 8 [get_lib_pins sg13g2_tiehi/L_HI]

# capture registers at the macro pins
# Each register that takes a macro's read data is placed in the first free row beside its pin and fixed there,
# because the read path has no time for a wire across the core.
proc row_free {y x1 x2} {
  if {![dict exists $::rows $y]} { return 0 }
  set inside 0
  foreach span [dict get $::rows $y] {
    lassign $span left right
    if {$x1 >= $left && $x2 <= $right} { set inside 1 }
  }
  if {!$inside || ![dict exists $::taken $y]} { return $inside }
  foreach used [dict get $::taken $y] {
    lassign $used left right
    if {$x1 < $right && $x2 > $left} { return 0 }
  }
  return 1
}
set taken {}
set halo [dbu $macro_halo]
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] in {MX R180}}]
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        lappend registers [list [lindex [$iterm getAvgXY] 1] [$sink getInst]]
      }
    }
  }
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x register
    set width [[$register getMaster] getWidth]
    set x [expr {$core_left + round(($pin_x - $width / 2 - $core_left) / double($site_width)) * $site_width}]
    if {$pins_north} {
      set y [expr {$core_bottom + int(ceil(([$box yMax] + $halo - $core_bottom) / double($row_height))) * $row_height}]
      set step $row_height
    } else {
      set y [expr {$core_bottom + (int(floor(([$box yMin] - $halo - $core_bottom) / double($row_height))) - 1) * $row_height}]
      set step [expr {-$row_height}]
    }
    set placed 0
    for {set tries 0} {$tries < 4 && !$placed} {incr tries} {
      if {[row_free $y $x [expr {$x + $width}]]} {
        set orient [lindex [dict get $rows $y] 0 2]
        $register setOrient $orient
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set placed 1
        incr captured
      }
      set y [expr {$y + $step}]
    }
    if {!$placed} { puts "capture register [$register getName] left to placement" }
  }
}
puts "capture registers placed at macro pins: $captured"

# registers fixed at their pins or beside a capture bank, where the settings name them
if {[info exists pin_register_ports] || [info exists bank_units]} {
  source flow/fixed_registers.tcl
}

# timing- and routability-driven global placement
global_placement -timing_driven -routability_driven -density $place_density

# units at their strip's channel mouth, where the settings name them
if {[info exists mouth_units]} {
  source flow/mouth_units.tcl
}

# scan chains
# The flip-flops are cut into equal vertical slices by placement, one chain each. A chain runs up the west half
# of its slice and down the east half in bands of alternating direction, so it starts and ends near the south
# edge, where the scan pins are.
set scan_masters [dict values [dict create {*}$scan_cells]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set band [dbu $scan_band]
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}

set chains {}
# A chain ends on a valid bit of a pipeline, which the reset clears and which loads only known values after it.
proc chain_end {inst} {
  set name [string map {\\ {}} [$inst getName]]
  expr {[has_reset $inst] && [string match *.valid* $name] && ![string match *reset_sync* $name]}
}
proc end_count {slice} {
  set found 0
  foreach flop $slice { incr found [chain_end [lindex $flop 2]] }
  return $found
}
set slices {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend slices [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
}

# a slice without such a bit trades its last flip-flop for the nearest one of a slice that has more
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[end_count [lindex $slices $chain]] > 0} continue
  set xs [lmap flop [lindex $slices $chain] {lindex $flop 0}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set best ""
  for {set other 0} {$other < $scan_chains} {incr other} {
    if {$other == $chain || [end_count [lindex $slices $other]] < 2} continue
    set index 0
    foreach flop [lindex $slices $other] {
      if {[chain_end [lindex $flop 2]]} {
        set x [lindex $flop 0]
        set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other $index] }
      }
      incr index
    }
  }
  if {$best eq ""} { error "chain $chain holds no valid bit to end on, and no other slice can give one" }
  lassign $best - other index
  set given [lindex $slices $other $index]
  lset slices $other $index [lindex $slices $chain end]
  lset slices $chain end $given
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slice [lindex $slices $chain]
  set half [expr {[llength $slice] / 2}]
  set order {}
  foreach part [list [lrange $slice 0 [expr {$half - 1}]] [lrange $slice $half end]] direction {1 -1} {
    set bands {}
    foreach flop $part { dict lappend bands [expr {[lindex $flop 1] / $band}] $flop }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} { set keys [lreverse $keys] }
    set forward [expr {$direction > 0}]
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {!$forward} { set row [lreverse $row] }
      lappend order {*}[lmap flop $row {lindex $flop 2}]
      set forward [expr {!$forward}]
    }
  }
  # each chain ends on a reset valid bit of a pipeline, so that scan_out is known after reset in operation, and
  # never on a synchronizer stage
  # Other reset registers can load unknown data from registers without reset, as a line buffer's read enable and bus
  # turn did in netlist simulations.
  set position [llength $order]
  while {[incr position -1] >= 0 && ![chain_end [lindex $order $position]]} {}
  set inst [lindex $order $position]
  set order [concat [lreplace $order $position $position] [list $inst]]
  lappend chains $order
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set index 0
foreach order $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous
    set previous [output_net $inst]
  }

  # the scan output leaves its tie cell for the last flip-flop
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  incr index
}
puts "scan chains: [join [lmap order $chains {llength $order}] {, }] flip-flops"

# spare cells, after the chains so that none joins one
source flow/spares.tcl

write_db $::env(DB_OUT)
