source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
set failures 0
proc judge {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}
proc plain {name} { string map {\\ {}} $name }
proc dbu_of {value} { expr {round($value * $::dbu)} }

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set ratio [expr {$die_h / $die_w}]
judge outline [expr {abs($ratio - $aspect_ratio) < 0.01 && $die_w * $die_h < 5.0e6}] \
  [format "die %.2f x %.2f um, %.3f mm2, height %.3f of width" $die_w $die_h [expr {$die_w * $die_h / 1e6}] $ratio]
if {$die_width ne ""} {
  judge frozen_outline [expr {abs($die_w - $die_width) < 0.01 && abs($die_h - $die_height) < 0.01}] \
    [format "settings give %s x %s um" $die_width $die_height]
}

# utilization
set scan_of [dict create {*}$scan_cells]
set scan_masters [dict values $scan_of]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
judge utilization [expr {$placed >= $target_utilization - 0.01 && $placed <= $target_utilization + $repair_allowance}] \
  [format "%.1f%% of the core with repair cells, %.0f%% planned before them" [expr {100 * $placed}] [expr {100 * $target_utilization}]]

# macros: count, strips, orientation, east edge, channel
set strips {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach side {north south} prefix [list $north_strip_prefix $south_strip_prefix] {
    if {[string first $prefix [plain [$inst getName]]] == 0} { dict lappend strips $side $inst }
  }
}
judge macro_count [expr {[llength $macros] == 12 && [dict size $strips] == 2 && \
  [llength [dict get $strips north]] == 6 && [llength [dict get $strips south]] == 6}] \
  "[llength $macros] macros, current frame north, previous frame south"

proc pin_side {inst} { expr {[$inst getOrient] in {MX R180} ? "up" : "down"} }
set expected {north {down up down} south {up down up}}
set orient_ok 1
set channel_ok 1
set east_ok 1
set turned {}
set detail {}
foreach side {north south} {
  if {![dict exists $strips $side]} { set orient_ok 0; continue }
  set rows {}
  foreach inst [dict get $strips $side] { dict lappend rows [[$inst getBBox] yMin] $inst }
  set keys [lsort -integer [dict keys $rows]]
  if {$side eq "north"} { set keys [lreverse $keys] }
  foreach key $keys want [dict get $expected $side] {
    foreach inst [dict get $rows $key] {
      if {[pin_side $inst] ne $want} { set orient_ok 0; lappend turned "[plain [$inst getName]] [$inst getOrient]" }
    }
    set right [tcl::mathfunc::max {*}[lmap inst [dict get $rows $key] {[$inst getBBox] xMax}]]
    if {[$core xMax] - $right > [dbu_of 0.48]} { set east_ok 0 }
  }
  set outer [dict get $rows [lindex $keys 0]]
  set second [dict get $rows [lindex $keys 1]]
  set outer_box [[lindex $outer 0] getBBox]
  set second_box [[lindex $second 0] getBBox]
  set gap [expr {$side eq "north" ? [$outer_box yMin] - [$second_box yMax] : [$second_box yMin] - [$outer_box yMax]}]
  if {abs([um $gap] - $channel_width) > 0.01} { set channel_ok 0 }
  lappend detail [format "%s channel %.2f um" $side [um $gap]]
}
judge macro_orientation $orient_ok "outer rows face their channel, inner rows face the array [join $turned {, }]"
judge macro_east_edge $east_ok "strips against the east core edge"
judge channel_width $channel_ok [join $detail {, }]

# keep-outs: no cell within the halo of a macro, and lanes out of the west band
set halo [dbu_of $macro_halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
judge macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

set band_right [expr {[$core xMin] + [dbu_of $band_width]}]
set lane_regexp [string map {%d [0-9]+} [string map {[ \\[ ] \\] . \\.} $lane_prefix]]
set in_band 0
set lane_cells 0
foreach inst [$block getInsts] {
  if {![regexp "^$lane_regexp" [plain [$inst getName]]]} continue
  incr lane_cells
  if {[[$inst getBBox] xMin] < $band_right} { incr in_band }
}
judge lanes_out_of_band [expr {$lane_cells > 0 && $in_band == 0}] "$in_band of $lane_cells lane cells in the west band"

# pins: west order and layer, south side and layer
set west {}
set source [open $west_pin_file]
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend west $line }
}
close $source
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]] }
  }
  return {}
}
set west_ok 1
set last_y ""
foreach name $west {
  set box [pin_box $name]
  if {$box eq ""} { set west_ok 0; puts "  $name: missing"; continue }
  lassign $box x1 y1 x2 y2 layer
  if {$x1 != [$die xMin] || $layer ne $west_pin_layer} { set west_ok 0; puts "  $name: at x [um $x1] on $layer" }
  if {$last_y ne "" && $y1 >= $last_y} { set west_ok 0; puts "  $name: out of order" }
  set last_y $y1
}
judge west_pins $west_ok "[llength $west] pins on $west_pin_layer, north to south in the order of $west_pin_file"

set south_left [tcl::mathfunc::min {*}[lmap inst [dict get $strips south] {[$inst getBBox] xMin}]]
set south_ok 1
foreach name $south_pins {
  set box [pin_box $name]
  if {$box eq ""} { set south_ok 0; puts "  $name: missing"; continue }
  lassign $box x1 y1 x2 y2 layer
  if {$y1 != [$die yMin] || $layer ni {Metal2 Metal4} || $x2 > $south_left} {
    set south_ok 0
    puts "  $name: at ([um $x1], [um $y1]) on $layer"
  }
}
judge south_pins $south_ok "[llength $south_pins] pins on Metal2 or Metal4, west of the south strip"

# pins added after the frozen ones: east of the south group, on its layer and at its pitch, west of the strip
set extra_pins {}
if {[info exists south_extra_pins]} {
  set extra_pins $south_extra_pins
  set group_east [tcl::mathfunc::max {*}[lmap name $south_pins {lindex [pin_box $name] 2}]]
  set group_layer [lindex [pin_box [lindex $south_pins 0]] 4]
  set extra_ok 1
  set last_x ""
  foreach name $extra_pins {
    set box [pin_box $name]
    if {$box eq ""} { set extra_ok 0; puts "  $name: missing"; continue }
    lassign $box x1 y1 x2 y2 layer
    set pitch_ok [expr {$last_x eq "" || $x1 - $last_x == [dbu_of $south_pin_pitch]}]
    if {$y1 != [$die yMin] || $layer ne $group_layer || $x1 <= $group_east || $x2 > $south_left || !$pitch_ok} {
      set extra_ok 0
      puts "  $name: at ([um $x1], [um $y1]) on $layer"
    }
    set last_x $x1
  }
  judge south_extra_pins $extra_ok \
    "[llength $extra_pins] pins on $group_layer at $south_pin_pitch um, east of the south group, west of the south strip"
}

set stray {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni $west && $name ni $south_pins && $name ni $extra_pins} { lappend stray $name }
}
judge port_list [expr {[llength $stray] == 0}] "ports on neither list: [llength $stray] [lrange $stray 0 4]"

# layers: signals on Metal1 to Metal5, supplies on Metal1, Metal5 and TopMetal1, supply pins on TopMetal1
set signal_layers_used {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia]} { dict set signal_layers_used [[$shape getTechLayer] getName] 1 }
  }
}
set bad_signal [lsearch -all -inline -not -regexp [dict keys $signal_layers_used] {^Metal[1-5]$}]
judge signal_layers [expr {[llength $bad_signal] == 0}] "routed on [lsort [dict keys $signal_layers_used]]"

set supply_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { dict set supply_pin_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
set supply_ok [expr {[llength [lsearch -all -inline -not -regexp [dict keys $supply_layers] {^(Metal1|Metal5|TopMetal1)$}]] == 0 \
  && [lsort [dict keys $supply_pin_layers]] eq {TopMetal1}}]
judge supply_layers $supply_ok "grid on [lsort [dict keys $supply_layers]], supply pins on [lsort [dict keys $supply_pin_layers]]"

# scan: every flip-flop a scan cell, every test enable on scan_en, chains complete and even
proc source_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master]} { return $master }
      if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
      set next [[[$iterm getInst] findITerm A] getNet]
    }
    set net $next
  }
  return ""
}
set plain_flops 0
set flops 0
set bad_enable 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $scan_of $name] && ![string match spare_* [$inst getName]]} { incr plain_flops }
  if {$name in $scan_masters || $name eq $clock_gate_master} {
    if {$name in $scan_masters} { incr flops }
    if {[source_of [[$inst findITerm SCE] getNet]] ne $scan_enable} { incr bad_enable }
  }
}
judge scan_cells [expr {$plain_flops == 0 && $flops > 0}] "$flops scan flip-flops, $plain_flops plain ones"
judge scan_enable [expr {$bad_enable == 0}] "$bad_enable test enables not driven from $scan_enable"

set lengths {}
set chain_ok 1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set seen {}
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] < 0} {
        puts "  chain $chain does not start at scan_in\[$chain\]"
        set chain_ok 0
      }
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
      if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {$master ni $scan_masters || $inverted || [dict exists $seen [$driver getName]]} {
      puts "  chain $chain stops at [plain [$driver getName]] ($master)"
      set chain_ok 0
      break
    }
    dict set seen [$driver getName] 1
    incr length
    set net [[$driver findITerm SCD] getNet]
    if {$net eq "NULL"} { set chain_ok 0; break }
    set start [lsearch -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_in*]
    if {$start ne ""} {
      if {$start ne "scan_in\[$chain\]"} { set chain_ok 0 }
      break
    }
  }
  lappend lengths $length
}
set total [tcl::mathop::+ {*}$lengths]
judge scan_chains [expr {$chain_ok && $total == $flops && \
  [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "lengths [join $lengths {, }], $total of $flops flip-flops chained"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures of the floorplan and scan checks failed"
exit [expr {$failures ? 1 : 0}]
