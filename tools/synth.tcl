set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# libraries
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF) $::env(SRAM_LEF)

# scan flip-flops come from scan replacement after the floorplan, and the clock gate is named below
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# register and gating policy
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# A gate costs about as much as five flip-flops, so small enables keep their multiplexer. The buffers behind a gate
# cost no area, so each enable gets one gate and the clock tree builds its fan-out, where by drive alone the gates
# were split eight flip-flops apiece and each clocked its latch every cycle.
set_clock_gating -cells $::env(CLOCK_GATE) -min_bits $::env(CLOCK_GATE_MIN_BITS) -free_trees

# modules that layout places by name
if {$::env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(KEEP_MODULES)
}

# design
read_rtl -top $::env(TOP) -include $::env(RTL_INCLUDE) {*}$::env(RTL_FILES)

# constraints
# gatesyn infers no clock gate for registers whose asynchronous clear is not timed from every source, and the
# synchronizer's test bypass with the exception on rst_n leaves it so. Synthesis reads a copy of the constraints
# in which rst_n and test_mode are plain inputs at the clock instead.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {get_ports rst_n\]}]
lappend kept {set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode}]}
set synth_sdc $out_dir/synth.sdc
set copy [open $synth_sdc w]
puts $copy [join $kept "\n"]
close $copy
read_sdc -read_dir $::env(SDC_HELPER_DIR) $synth_sdc

# build and write
# A weight of power turns on the gating above and prices switching in the choice of cells.
synthesize -stages $out_dir/hints -power 1
report_results
report_cell_usage -flat
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$::env(TOP).v
write_hints $out_dir/hints
