source flow/settings.tcl
set_thread_count $::env(THREADS)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)

if {[info exists ::env(DB_IN)] && $::env(DB_IN) ne ""} {
  read_db $::env(DB_IN)
  set tracks_made 1
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_verilog $::env(NETLIST)
  link_design $top
}

read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists tracks_made]} {
  set_routing_layers -signal $signal_layers
}
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
file mkdir $::env(REPORTS)

# repair settings of the tool
source $::env(REPAIR_OPTIONS)
