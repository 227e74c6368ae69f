source flow/settings.tcl

# the routed block, or its views in a wrapper
set source $::env(TIMING_SOURCE)
if {$source eq "block"} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(DB_IN)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(WRAPPER)
  link_design ${top}_wrapper
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL" || ![$master isBlock]} { error "the abstract holds no block named $top" }
  set instances [get_cells -hierarchical *]
  if {[llength $instances] != 1 || [get_property [lindex $instances 0] ref_name] ne $top} {
    error "the wrapper did not link to exactly one $top"
  }
  puts "abstract: $top [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$source eq "block"} {
  read_spef $::env(SPEF)
}

# port checks at the clock pin
# Every input arrives, and every output is required, at the clock edge on the clk pin, as the view counts them.
# The rest of the SDC stays: the view's checks hold the block's derates, and the timer derates its clock-to-output
# arcs as it derates those of the block's cells.
set clock [lindex [all_clocks] 0]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

proc slack_of {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} { return none }
  return [format %.4f $value]
}

set out [open $::env(OUT) w]
puts $out "port,direction,setup_slack,hold_slack"
set ports [lsort -dictionary -unique [lmap port [concat $inputs $outputs] { get_full_name $port }]]
foreach name $ports {
  set port [get_ports $name]
  puts $out [join [list $name [get_property $port direction] [slack_of $port max] [slack_of $port min]] ,]
}
close $out
puts "port timing ($source): [llength $ports] ports written to $::env(OUT)"
