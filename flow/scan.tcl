source flow/load.tcl

# scan replacement
set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  [$block findBTerm $scan_enable] connect $enable_net
}
set scan_of [dict create {*}$scan_cells]
set replaced 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_of $name]} continue

  # the scan cell has two more pins, so the instance is made anew under its own name
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_of $name]] $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  if {$group ne "NULL"} { $group addInst $scan_inst }
  incr replaced
}
puts "scan replacement: $replaced flip-flops"

# clock gate test enables
# Synthesis ties the test enable of the gates that it infers low, which would stop their registers in shift.
set rewired 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $enable_net} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
  }
  if {![string match *tielo* $driver]} continue
  $test_enable disconnect
  $test_enable connect $enable_net
  incr rewired
}
puts "clock gates moved to $scan_enable: $rewired"

# plain flip-flops left
set known [concat [dict values $scan_of] $clock_gate_master]
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master getName] ni $known} {
    puts "not replaced: [$inst getName] ([$master getName])"
    incr left
  }
}
if {$left} { error "$left sequential cells without a scan replacement" }

write_db $::env(DB_OUT)
