source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# every clock pin of each macro on one net, which a branch buffer drives for that macro alone
# Settings without further clock pins fail, since then nothing is checked.
set pins A_CLK
if {[info exists sram_clock_companions]} { lappend pins {*}$sram_clock_companions }
set checked 0
set failures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr checked
  set name [string map {\\ {}} [$inst getName]]
  set nets {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend failures "$name has no pin $pin"
      continue
    }
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {[llength $nets] != [llength $pins]} continue
  set net [$block findNet [lindex $nets 0]]
  if {[lsearch -exact $nets ""] >= 0 || [llength [lsort -unique $nets]] != 1} {
    lappend failures "$name: [join [lmap pin $pins net $nets {format "%s on %s" $pin [expr {$net eq "" ? "no net" : $net}]}] {, }]"
    continue
  }

  set driver ""
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm getInst] ne $inst} {
      incr others
    }
  }
  set ports [llength [$net getBTerms]]
  if {$driver eq "" || $ports || $others || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set source [expr {$driver eq "" ? "no cell" : "[[$driver getMaster] getName] [$driver getName]"}]
    lappend failures "$name: [join $pins { and }] on [$net getName], driven by $source, with $others other cell pins and $ports ports"
    continue
  }
  puts [format "%-48s %s on %s from %s" $name [join $pins { and }] [$net getName] [$driver getName]]
}

if {$checked != 12} { lappend failures "$checked macros, 12 expected" }
if {[llength $pins] < 2} { lappend failures "no clock pin beside A_CLK named" }
foreach failure $failures { puts "fail: $failure" }
if {[llength $failures]} {
  puts "MACRO CLOCK PINS FAIL: [llength $failures] faults in $checked macros"
  exit 1
}
puts "MACRO CLOCK PINS PASS: $checked macros, [join $pins { and }] of each on a branch net of its own"
