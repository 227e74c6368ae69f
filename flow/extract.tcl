# parasitics of a routed DEF, one SPEF for each sign-off RC corner
source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# The kit's resistance of one cut, from its technology LEF, is set on each cut layer, so that every via is priced as
# the sign-off extraction prices it.
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXT_RULES)
set nominal $::env(SPEF_DIR)/$top.nominal.spef
write_spef $nominal

# The max and min RC corners scale the nominal capacitance by 1.12 and 0.88, as sign-off scales them.
foreach {corner scale} $rc_corner_scales {
  set in [open $nominal]
  set out [open $::env(SPEF_DIR)/$top.$corner.spef w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $out $line
  }
  close $in
  close $out
}
file delete $nominal
