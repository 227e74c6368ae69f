source flow/settings.tcl

# one corner alone
# With several corners loaded, the view of the fast corner takes the slow corner's clock-to-output.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)

# Port budgets count from the built tree, as in the final stage.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set corner $::env(CORNER)
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(LIB_OUT)
report_checks -path_delay min_max -group_path_count 1 -format end
