source flow/settings.tcl
read_db $::env(DB_IN)

set views $::env(VIEWS)
file mkdir $views
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# netlist for the chip's LVS
# Fill and antenna cells stay in, with the supply pins of every cell, because the layout holds them.
write_verilog -include_pwr_gnd $views/${top}_lvs.v

# abstract with the router's pins and antenna figures
set raw $views/$top.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

# pin shapes by layer, each grown by the layer's spacing
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
array set cutouts {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      lappend cutouts([$layer getName]) [list \
        [expr {max([$box xMin] - $space, [$die xMin])}] [expr {max([$box yMin] - $space, [$die yMin])}] \
        [expr {min([$box xMax] + $space, [$die xMax])}] [expr {min([$box yMax] + $space, [$die yMax])}]]
    }
  }
}

# the die less the cutouts, in columns between the cutouts' edges
proc open_area {die_box boxes} {
  lassign $die_box x_low y_low x_high y_high
  set edges [list $x_low $x_high]
  foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
  set edges [lsort -integer -unique $edges]
  set columns {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $right && $bx1 > $left} { lappend spans [list $by0 $by1] }
    }
    set free {}
    set bottom $y_low
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$from > $bottom} { lappend free [list $bottom $from] }
      set bottom [expr {max($bottom, $to)}]
    }
    if {$bottom < $y_high} { lappend free [list $bottom $y_high] }
    if {[llength $columns] && [lindex $columns end 2] eq $free} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $free]
    }
  }
  set rects {}
  foreach column $columns {
    lassign $column left right free
    foreach span $free { lappend rects [list $left [lindex $span 0] $right [lindex $span 1]] }
  }
  return $rects
}

# obstructions
# Every layer that the block uses is closed over the whole die except at its own pins, so the chip routes
# nothing across the block and reaches each pin from outside the outline.
set layers {}
set in_file [open $raw]
set text [read $in_file]
close $in_file
set obs_start [string first "\n  OBS\n" $text]
set obs_end [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} { error "no obstruction section in $raw" }
foreach {match name} [regexp -all -inline {LAYER (\S+) ;} [string range $text $obs_start $obs_end]] {
  lappend layers $name
}
set obs "\n  OBS\n"
foreach name $layers {
  if {$name eq "TopMetal2"} { error "the block uses TopMetal2, which is reserved for the chip" }
  append obs "    LAYER $name ;\n"
  set boxes [expr {[info exists cutouts($name)] ? $cutouts($name) : {}}]
  foreach rect [open_area $die_box $boxes] {
    append obs "      RECT [join [lmap value $rect { format %.3f [expr {$value / double($dbu)}] }]] ;\n"
  }
}
set out [open $views/$top.lef w]
puts -nonewline $out "[string range $text 0 [expr {$obs_start - 1}]]$obs[string range $text [expr {$obs_end + 1}] end]"
close $out
file delete $raw
puts "abstract: [llength [$block getBTerms]] pins, obstructions on $layers"
