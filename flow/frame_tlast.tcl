set ::clock_tree_built 1
source flow/load_corners.tcl

# the fix, on nets of the routed 1.1 netlist
# The issue register's end flag loaded the row end of either stream. It now passes only an early cycle's flag in
# the last row: a nor2 of issue_late and the netlist's inverted early_last_row selects the old flag in a mux2,
# whose other input stays on its tie. The register and the nets are named as synthesis wrote them.
set flag_register {u_sequencer.first_issue[0]$_DFFE_PP_}
set issue_late_net _003105_
set not_last_row_net _030324_

set flag_inst [$block findInst $flag_register]
if {$flag_inst eq "NULL"} { error "no register $flag_register" }
set flag_pin [$flag_inst findITerm D]
set flag_net [$flag_pin getNet]
foreach name [list $issue_late_net $not_last_row_net] {
  if {[$block findNet $name] eq "NULL"} { error "no net $name" }
}
set issue_late [$block findNet $issue_late_net]
set not_last_row [$block findNet $not_last_row_net]
puts "fix: register [$flag_inst getName] D on [$flag_net getName]"

# nearest free spares
# A spare is free while its output drives nothing. Distance counts from the register, which the new logic feeds.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc nearest_spare {kind x y} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match "spare_${kind}_*" [$inst getName]]} { continue }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {$used} { continue }
    lassign [inst_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free spare of kind $kind" }
  puts [format "spare: %s at %.1f um from the register" [$best getName] [um $best_distance]]
  return $best
}

lassign [inst_center $flag_inst] flag_x flag_y
set select_gate [nearest_spare nor2 $flag_x $flag_y]
set flag_mux [nearest_spare mux2 $flag_x $flag_y]

# connections
# Each used input leaves the spare's tie. Nets whose pins change are listed for routing.
global_route -start_incremental

proc use_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::touched_nets $net
}

set touched_nets {}
foreach inst [list $select_gate $flag_mux] {
  $inst setDoNotTouch 0
}

set select_net [odb::dbNet_create $block u_sequencer.frame_end_select]
use_pin $select_gate A $issue_late
use_pin $select_gate B $not_last_row
use_pin $select_gate Y $select_net

set end_net [odb::dbNet_create $block u_sequencer.frame_end_flag]
use_pin $flag_mux S $select_net
use_pin $flag_mux A1 $flag_net
use_pin $flag_mux X $end_net
use_pin $flag_inst D $end_net

# names after the function
set used_list [open $::env(REPORTS)/spares_used.txt w]
foreach {inst name} [list $select_gate u_sequencer.frame_end_select_nor $flag_mux u_sequencer.frame_end_flag_mux] {
  puts $used_list "[$inst getName] $name"
  $inst rename $name
}
close $used_list

# route the touched nets alone
set touched_nets [lsort -unique $touched_nets]
set net_list [open $::env(REPORTS)/rerouted_nets.txt w]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reroute: [$net getName]"
  puts $net_list [$net getName]
}
close $net_list
global_route -end_incremental

set top_layer [lindex [split $route_layers -] end]
set bottom_layer [lindex [split $route_layers -] 0]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(REPORTS)/frame_tlast_drc.rpt -droute_time_limit $route_time_limit
global_connect
check_placement
source $::env(ROUTE_CHECKS)

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
report_design_area
