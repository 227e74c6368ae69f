source flow/load.tcl

set core [$block getCoreArea]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set track 0.42

# west edge, north to south in the order of the pin file
set groups {}
set group {}
set source [open $west_pin_file]
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {[string match #* $line]} continue
  if {$line eq ""} {
    if {[llength $group]} { lappend groups $group }
    set group {}
  } else {
    lappend group $line
  }
}
close $source
if {[llength $group]} { lappend groups $group }

set count [llength [concat {*}$groups]]
set span [expr {$core_top - $core_bottom - ([llength $groups] - 1) * $west_group_gap}]
set pitch [expr {floor($span / ($count - [llength $groups] + 1) / $track) * $track}]
set used [expr {($count - [llength $groups]) * $pitch + ([llength $groups] - 1) * $west_group_gap}]
set y [expr {floor(($core_top - ($core_top - $core_bottom - $used) / 2) / $track) * $track}]
foreach group $groups {
  foreach pin $group {
    if {[$block findBTerm $pin] eq "NULL"} { error "west pin $pin is no port of $top" }
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0.4 $y] -pin_size {0.8 0.3}
    set y [expr {$y - $pitch}]
  }
  set y [expr {round(($y + $pitch - $west_group_gap) / $track) * $track}]
}
puts [format "west pins: %d at %.2f um pitch" $count $pitch]

# south edge, west of the south strip
set x [expr {round(($south_pin_center - ([llength $south_pins] - 1) * $south_pin_pitch / 2) / 0.48) * 0.48}]
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $south_pin_layer -location [list $x 0.4] -pin_size {0.3 0.8}
  set x [expr {$x + $south_pin_pitch}]
}

# pins added after the frozen ones, east of the south group at its pitch
if {[info exists south_extra_pins]} {
  set x $south_extra_start
  foreach pin $south_extra_pins {
    place_pin -pin_name $pin -layer $south_pin_layer -location [list $x 0.4] -pin_size {0.3 0.8}
    set x [expr {$x + $south_pin_pitch}]
  }
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] is not placed" }
}

write_db $::env(DB_OUT)
