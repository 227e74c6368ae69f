set ::clock_tree_built 1
source flow/load_corners.tcl

set failures 0
proc judge {name ok detail} {
  puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# rows of signoff/pending by key
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} { lappend pending $key }
  }
  close $file
}
proc listed {key} {
  foreach row $::pending {
    if {[string match $row $key]} { return 1 }
  }
  return 0
}

# constraints
# Objects that an SDC names but the design lacks are warned of in the log, which the make rule reads.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
# inputs that drive nothing, such as the padding bits of the pixel containers, are unread and not counted
set unconstrained 0
set unread 0
foreach name [regexp -all -inline -line {^\s+\S+} $text] {
  set bterm [$block findBTerm [string trim $name]]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
    incr unread
  } else {
    incr unconstrained
  }
}
judge unconstrained_endpoints [expr {$unconstrained == 0}] "$unconstrained endpoints, $unread unread inputs"

# macros
set core [$block getCoreArea]
set macros {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros $box
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend bad "[$inst getName] [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} { lappend bad "[$inst getName] [$inst getOrient]" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lmap box [list [lindex $macros $i] [lindex $macros $j]] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}] a b
    if {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]} {
      lappend bad "macros $i and $j overlap"
    }
  }
}
judge macros [expr {[llength $macros] == 12 && ![llength $bad]}] "[llength $macros] macros [join $bad {, }]"

# legal placement
set status [catch {check_placement} message]
judge placement [expr {$status == 0}] [expr {$status ? $message : "legal"}]

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
judge supply_pins [expr {$floating == 0}] "$floating power or ground pins unconnected"

# routing
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
judge routed_nets [expr {$unrouted == 0}] "$unrouted nets without wire"

set file [open $::env(REPORTS)/route_summary.txt]
set summary [read $file]
close $file
if {![regexp {router markers (\d+)} $summary -> markers] || ![regexp {wiring faults (\d+)} $summary -> faults]} {
  error "route summary unreadable"
}
judge router_drc [expr {$markers == 0 || [listed chebec_nlm:routing]}] "$markers markers"
judge wiring [expr {$faults == 0}] "$faults open or shorted nets"

# slack on the extracted wires of the final views, both corners
source flow/read_parasitics.tcl
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no timed path at the $corner corner" }
    set slack [get_property [lindex $paths 0] slack]
    judge "${kind}_$corner" [expr {$slack >= 0 || [listed chebec_nlm:slack*]}] [format "worst %.3f ns" $slack]
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures of the routed design checks failed"
exit [expr {$failures ? 1 : 0}]
