# Registers that the settings tie to a place are put in the nearest free sites to it and fixed there before global
# placement, which then places their logic around them: the registers at the pins of pin_register_ports, and the
# registers of each macro's units in bank_units beside the macro's capture bank. The pins and banks stand in
# placement regions that hold other cells, so the placer alone would leave these registers outside them. Sourced by
# flow/global_place.tcl after the capture registers, whose rows it shares.

# free sites nearest a point, over the rows within reach of it
proc nearest_free {x y width reach} {
  set candidates {}
  foreach row_y [dict keys $::rows] {
    if {abs($row_y - $y) > $reach} continue
    foreach span [dict get $::rows $row_y] {
      lassign $span left right
      set low [expr {max($left, $x - $reach)}]
      set high [expr {min($right - $width, $x + $reach)}]
      for {set site [expr {$::core_left + int(ceil(($low - $::core_left) / double($::site_width))) * $::site_width}]} \
          {$site <= $high} {incr site $::site_width} {
        lappend candidates [list [expr {abs($site + $width / 2 - $x) + abs($row_y - $y)}] $site $row_y]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - site row_y
    if {[row_free $row_y $site [expr {$site + $width}]]} { return [list $site $row_y] }
  }
  return ""
}

proc fix_near {inst x y what} {
  set width [[$inst getMaster] getWidth]
  set found [nearest_free $x $y $width [dbu 60.0]]
  if {$found eq ""} { error "no free site within 60 um of $what" }
  lassign $found site row_y
  $inst setOrient [lindex [dict get $::rows $row_y] 0 2]
  $inst setLocation $site $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $row_y [list $site [expr {$site + $width}]]
  puts [format "%s at (%.2f, %.2f) um, %s" [$inst getName] [um $site] [um $row_y] $what]
}

# registers at their pins
# The register may sit behind buffers or an inverter of synthesis, as one that resets to 1 does.
proc port_register {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$input != [$iterm isInputSignal] || [$master isBlock]} continue
      if {[$master isSequential] && (!$input || [[$iterm getMTerm] getName] eq "D")} { return $inst }
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set next [[$inst findITerm [expr {$input ? ([string match sg13g2_buf_* [$master getName]] ? "X" : "Y") : "A"}]] getNet]
      }
    }
    set net $next
  }
  return ""
}

set core_box [$block getCoreArea]
set pin_registers 0
if {[info exists pin_register_ports]} {
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set wanted 0
    foreach pattern $pin_register_ports {
      if {[string match $pattern $port]} { set wanted 1 }
    }
    if {!$wanted} continue
    set register [port_register $bterm]
    if {$register eq ""} { error "port $port has no register at its pin" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
    fix_near $register $x $y "pin $port"
    incr pin_registers
  }
  puts "registers at their pins: $pin_registers"
}

# registers of the macros' units beside each capture bank
set bank_registers 0
if {[info exists bank_units]} {
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set xs {}
    set ys {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} {
          lassign [[$sink getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} { error "[$macro getName] has no capture bank" }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    regsub {u_macro$} [string map {\\ {}} [$macro getName]] {} prefix
    foreach unit $bank_units {
      set found 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master getName] eq $clock_gate_master} continue
        if {[string first "$prefix$unit" [string map {\\ {}} [$inst getName]]] != 0} continue
        fix_near $inst $x $y "capture bank of $prefix"
        incr found
      }
      if {!$found} { error "no registers under $prefix$unit" }
      incr bank_registers $found
    }
  }
  puts "registers beside the capture banks: $bank_registers"
}
