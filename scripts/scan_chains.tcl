source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# scan and plain flip-flops
set plain_masters [dict keys [dict create {*}$scan_cells]]
set scan_masters [dict values [dict create {*}$scan_cells]]
set flop_count 0
set plain_count 0
set spare_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {$master in $plain_masters} { incr spare_count }
  } elseif {$master in $scan_masters} {
    incr flop_count
  } elseif {$master in $plain_masters} {
    incr plain_count
  }
}

# sinks of a net, through buffers and inverters
# Returns a list of {kind object inversions}: kind is flop (the SCD pin's instance) or port (a scan output).
proc chain_sinks {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $::scan_masters && $pin eq "SCD"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master -> kind]} {
      set step [expr {$kind eq "inv" ? 1 : 0}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_sinks [$out getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# trace each chain from its scan input
set out [open $::env(CHAINS) w]
set failures 0
set traced 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set inversions 0
  set end ""
  set seen [dict create]
  while {$net ne "NULL"} {
    set sinks [chain_sinks $net $inversions]
    if {[llength $sinks] != 1} {
      puts "chain $chain: [llength $sinks] scan sinks after $length flip-flops"
      break
    }
    lassign [lindex $sinks 0] kind object inversions
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $seen [$object getName]]} {
      puts "chain $chain: loop at [$object getName]"
      break
    }
    dict set seen [$object getName] 1
    incr length
    set net [[$object findITerm Q] getNet]
  }
  set ok [expr {$end eq "scan_out\[$chain\]"}]
  if {!$ok} { incr failures }
  incr traced $length
  puts [format "chain %d: %d flip-flops, %d inversions, ends at %s" $chain $length $inversions \
    [expr {$end eq "" ? "nothing" : $end}]]
  puts $out "$chain $length [expr {$inversions % 2}]"
}
close $out

puts "$traced of $flop_count scan flip-flops on the chains, $plain_count flip-flops without scan"
puts "$spare_count spare flip-flops without scan left out"
if {$traced != $flop_count || $plain_count} {
  incr failures
}
if {$failures} {
  puts "SCAN CHAINS FAIL"
  exit 1
}
puts "SCAN CHAINS PASS"
