set ::clock_tree_built 1
source flow/load_corners.tcl

# final views
file mkdir $::env(FINAL)
write_def $::env(FINAL)/$top.def
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $::env(FINAL)/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(FINAL)/${top}_power.v
write_sdc $::env(FINAL)/$top.sdc
report_design_area
