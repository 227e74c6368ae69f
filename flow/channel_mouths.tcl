# nets across each channel mouth and overflow near it, from a guide file and a congestion report
proc channel_mouths {guide congestion report} {
  # channels between the macro rows whose pins face each other
  set macro_height [um [[[ord::get_db] findMaster $::macro_master] getHeight]]
  set macro_rows {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getOrient]]
  }
  set channels {}
  set row_keys [lsort -integer [dict keys $macro_rows]]
  foreach lower $row_keys upper [lrange $row_keys 1 end] {
    if {$upper eq ""} break
    set below [dict get $macro_rows $lower]
    set above [dict get $macro_rows $upper]
    set gap [expr {$upper - [lindex $below 0 2]}]
    if {[lindex $below 0 3] eq "MX" && [lindex $above 0 3] eq "R0" && $gap < [dbu [expr {2 * $macro_height}]]} {
      set left [tcl::mathfunc::min {*}[lmap macro [concat $below $above] {lindex $macro 0}]]
      lappend channels [list $left [lindex $below 0 2] $upper]
    }
  }

  # nets that cross each channel mouth, by layer, from the guides
  set crossing {}
  set source [open $guide]
  set net ""
  while {[gets $source line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $line ni {( )}} {
      set net $line
    } elseif {[llength $words] == 5} {
      lassign $words x1 y1 x2 y2 layer
      foreach channel $channels {
        lassign $channel mouth bottom top
        if {$x1 < $mouth && $x2 > $mouth && $y1 < $top && $y2 > $bottom} {
          dict set crossing $channel $layer $net 1
        }
      }
    }
  }
  close $source

  # overflowing gcells near each mouth, from the congestion report
  set overflow {}
  set source [open $congestion]
  set usage ""
  while {[gets $source line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity used]} { set usage [list $capacity $used] }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      foreach channel $channels {
        lassign $channel mouth bottom top
        if {[dbu $x2] > $mouth - [dbu $::mouth_window] && [dbu $x1] < $mouth + [dbu $::mouth_window] \
            && [dbu $y2] > $bottom && [dbu $y1] < $top} {
          dict lappend overflow $channel $usage
        }
      }
    }
  }
  close $source

  set out [open $report w]
  foreach channel $channels {
    lassign $channel mouth bottom top
    set width [um [expr {$top - $bottom}]]
    set tracks [expr {int($width / 0.42)}]
    puts $out [format "channel at y %.1f to %.1f um, mouth at x %.1f um, %.1f um wide, %d tracks on each horizontal layer" \
      [um $bottom] [um $top] [um $mouth] $width $tracks]
    set nets [dict create]
    foreach layer {Metal3 Metal5} {
      set count 0
      if {[dict exists $crossing $channel $layer]} {
        set count [dict size [dict get $crossing $channel $layer]]
        set nets [dict merge $nets [dict get $crossing $channel $layer]]
      }
      puts $out [format "  %-7s %4d nets, %.0f%% of its tracks" $layer $count [expr {100.0 * $count / $tracks}]]
    }
    puts $out [format "  both    %4d nets, %.0f%% of the tracks" [dict size $nets] [expr {100.0 * [dict size $nets] / (2 * $tracks)}]]
    set cells [expr {[dict exists $overflow $channel] ? [dict get $overflow $channel] : {}}]
    set worst 0
    foreach cell $cells { lassign $cell capacity used; set worst [expr {max($worst, $used - $capacity)}] }
    puts $out [format "  %d overflowing gcell edges within %.0f um of the mouth, worst by %d tracks" \
      [llength $cells] $::mouth_window $worst]
  }
  close $out
  puts [exec cat $report]
}
