source flow/load.tcl

# area after scan replacement
set scan_area_of {}
foreach {plain scan} $scan_cells {
  set master [[ord::get_db] findMaster $scan]
  dict set scan_area_of $plain [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $scan_area_of [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $scan_area_of [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
set site_width 0.48
set row_height 3.78
if {$die_width eq ""} {
  set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
  set margin_x [expr {2 * $core_margin_x}]
  set margin_y [expr {2 * $core_margin_y}]
  set b [expr {$margin_x * $aspect_ratio + $margin_y}]
  set c [expr {$margin_x * $margin_y - $core_target}]
  set width [expr {($b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
  set core_width [expr {ceil(($width - $margin_x) / $site_width) * $site_width}]
  set core_height [expr {ceil(($aspect_ratio * $width - $margin_y) / $row_height) * $row_height}]
  set die_width [expr {$core_width + $margin_x}]
  set die_height [expr {$core_height + $margin_y}]
  puts [format "outline derived: cells %.0f um2 after scan, macros %.0f um2, core target %.0f um2" \
    $cell_area $macro_area $core_target]
}

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# line buffer macros
# Each strip is three rows of two macros against the east core edge. Its outer two rows face each other across the
# channel and its inner row faces the array, so pins point to the channel or to the middle of the core.
proc strip_macros {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $::macro_master && [string first $prefix $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 6} {
    error "strip $prefix: [llength $found] instances of $::macro_master, six expected"
  }
  lmap entry [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]] {lindex $entry 1}
}

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [um [$macro_master_db getWidth]]
set macro_height [um [$macro_master_db getHeight]]
set east_x [expr {floor(($core_right - $macro_width) / $site_width) * $site_width}]
set west_x [expr {floor(($east_x - $column_gap - $macro_width) / $site_width) * $site_width}]

# rows from the core edge inwards: outer row, channel, outer row, inner row
set outer_edge [expr {$core_top - $macro_height}]
set north_rows [list \
  [list $outer_edge R0] \
  [list [expr {$outer_edge - $channel_width - $macro_height}] MX] \
  [list [expr {$outer_edge - $channel_width - 2 * $macro_height - $macro_gap}] R0]]
set south_rows [list \
  [list $core_bottom MX] \
  [list [expr {$core_bottom + $macro_height + $channel_width}] R0] \
  [list [expr {$core_bottom + 2 * $macro_height + $channel_width + $macro_gap}] MX]]

foreach prefix [list $north_strip_prefix $south_strip_prefix] rows [list $north_rows $south_rows] {
  set index 0
  foreach inst [strip_macros $prefix] {
    lassign [lindex $rows [expr {$index / 2}]] y orientation
    set x [expr {$index % 2 ? $east_x : $west_x}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr index
  }
}

# rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# routing lane between the columns
# Macros block Metal2 and Metal4, so this lane is the only vertical way through a strip for the read data of its
# outer rows. No cell is placed in it.
foreach rows [list $north_rows $south_rows] {
  set bottoms [lmap row $rows {lindex $row 0}]
  set bottom [tcl::mathfunc::min {*}$bottoms]
  set top [expr {[tcl::mathfunc::max {*}$bottoms] + $macro_height}]
  odb::dbBlockage_create $block [dbu [expr {$west_x + $macro_width}]] [dbu $bottom] [dbu $east_x] [dbu $top]
}

# lane regions
# Each lane group is held in its half of the core east of the west band, outside the strips and their channels,
# in a region sized for its cells at the lane density. It reaches below its strip and along the strip's west side,
# and leaves a zone along the inner row's pins for the line buffer logic. Other cells are placed outside the
# regions, so the windows and the accumulator settle between the two groups.
set band_right [expr {$core_left + $band_width}]
set strip_left [expr {$west_x - $macro_halo}]
set north_strip_bottom [expr {[lindex $north_rows 2 0] - $macro_halo - $pin_zone}]
set south_strip_top [expr {[lindex $south_rows 2 0] + $macro_height + $macro_halo + $pin_zone}]
set full_width [expr {$core_right - $band_right}]
set west_width [expr {$strip_left - $band_right}]

proc lane_members {lanes} {
  set prefixes [lmap lane $lanes {format $::lane_prefix $lane}]
  set members {}
  set area 0.0
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0} {
        lappend members $inst
        set master [$inst getMaster]
        if {[dict exists $::scan_area_of [$master getName]]} {
          set area [expr {$area + [dict get $::scan_area_of [$master getName]]}]
        } else {
          set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        break
      }
    }
  }
  if {![llength $members]} { error "no instances of lanes $lanes" }
  list $members $area
}

proc make_region {name boxes members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $::region_type
  foreach box $boxes {
    lassign [lmap value $box {dbu $value}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
}

lassign [lane_members $north_lanes] north_members north_area
lassign [lane_members $south_lanes] south_members south_area
set north_depth [expr {max(0.0, ($north_area / $lane_density - $west_width * ($core_top - $north_strip_bottom)) / $full_width)}]
set south_depth [expr {max(0.0, ($south_area / $lane_density - $west_width * ($south_strip_top - $core_bottom)) / $full_width)}]
set north_edge [expr {$north_strip_bottom - ceil($north_depth / $row_height) * $row_height}]
set south_edge [expr {$south_strip_top + ceil($south_depth / $row_height) * $row_height}]
if {$north_edge - $south_edge < $middle_height} {
  error [format "lane regions leave %.0f um between them, %.0f um needed" [expr {$north_edge - $south_edge}] $middle_height]
}
make_region north_lanes [list \
  [list $band_right $north_edge $core_right $north_strip_bottom] \
  [list $band_right $north_strip_bottom $strip_left $core_top]] $north_members
make_region south_lanes [list \
  [list $band_right $south_strip_top $core_right $south_edge] \
  [list $band_right $core_bottom $strip_left $south_strip_top]] $south_members
puts [format "lane regions: north %d cells, %.0f um2, down to y %.1f um; south %d cells, %.0f um2, up to y %.1f um" \
  [llength $north_members] $north_area $north_edge [llength $south_members] $south_area $south_edge]

# line buffer regions
# Each strip's line buffer logic is held to its channel and to the zone along the inner row's pins. Left free, the
# window logic filled the channels, and its patches to the lanes then overflowed the gap between the columns.
proc prefix_members {prefix} {
  set members {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} { lappend members $inst }
  }
  if {![llength $members]} { error "no instances under $prefix" }
  return $members
}
set north_channel [list $strip_left [expr {[lindex $north_rows 1 0] + $macro_height}] $core_right [lindex $north_rows 0 0]]
set south_channel [list $strip_left [expr {$core_bottom + $macro_height}] $core_right [lindex $south_rows 1 0]]
set north_zone [list $strip_left $north_strip_bottom $core_right [expr {[lindex $north_rows 2 0] - $macro_halo}]]
set south_zone [list $strip_left [expr {[lindex $south_rows 2 0] + $macro_height + $macro_halo}] $core_right $south_strip_top]
make_region north_buffer [list $north_channel $north_zone] [prefix_members "${north_strip_prefix}u_line_buffer."]
make_region south_buffer [list $south_channel $south_zone] [prefix_members "${south_strip_prefix}u_line_buffer."]

write_db $::env(DB_OUT)
