source flow/settings.tcl
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $::env(NETLIST)
link_design $top

# source of a clock net through buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "port" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} { return $master }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq "NULL"} { return $master }
    set net $input
  }
  return "deep"
}

# flip-flops by the source of their clock
# all_registers also returns the SRAMs, which are not flip-flops and are left out.
set total 0
set gated 0
set macros 0
set spares 0
set spares_clocked 0
set sources [dict create]
set ungated [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }

  # spare flip-flops, whose clock must stay on its tie cell
  if {[string match spare_* [$inst getName]]} {
    incr spares
    if {![string match sg13g2_tie* [clock_source [$iterm getNet]]]} {
      puts "spare [$inst getName] clocked from [clock_source [$iterm getNet]]"
      incr spares_clocked
    }
    continue
  }
  incr total
  set source [clock_source [$iterm getNet]]
  dict incr sources $source
  if {$source eq $clock_gate_master} {
    incr gated
  } else {
    dict incr ungated [lindex [split [$inst getName] .] 0]
  }
}

dict for {source count} $sources {
  puts [format "%-20s %6d flip-flops" $source $count]
}
set listed 0
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
  if {[incr listed] > 8} {
    set unit "other units"
  }
  dict incr shown $unit $count
}
if {[info exists shown]} {
  dict for {unit count} $shown {
    puts [format "ungated in %-20s %6d flip-flops" $unit $count]
  }
}
puts "$macros macro clock pins left out"
puts "$spares spare flip-flops left out, $spares_clocked of them with a clock"
set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
puts [format "%d of %d flip-flops behind %s, %.1f%% (limit 90%%)" $gated $total $clock_gate_master $share]
if {$total == 0 || $share < 90.0 || $spares_clocked} {
  puts "CLOCK GATING FAIL"
  exit 1
}
puts "CLOCK GATING PASS"
