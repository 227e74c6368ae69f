# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# place and route
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# pictures, from DEF, in OpenROAD's viewer without a display
VIEW_TOOL := openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/view $(VIEW_TOOL) -no_init -no_splash -gui -threads $(THREADS) -exit

# simulation, four-state, from a file list
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim

# GDS merge, in KLayout's batch mode
GDS_TOOL := klayout
GDS_RUN = $(GDS_TOOL) -zz -r

# equivalence of the last netlist with the RTL
EQUIV_TOOL := eqcheck
EQUIV_RUN = tools/equiv.sh

# gate-level simulation with the kit's cell models, and a dump of every net for power
SIM_GATE_OPTIONS := -nospecify +define+FUNCTIONAL
SIM_DUMP := -vcd
SIM_THREADS := --threads

# layout checks in KLayout's batch mode, with -rd NAME=VALUE for the script's variables
LAYOUT_CHECK_RUN = klayout -zz -r

# checks of the routed block by the router's own commands
export ROUTE_CHECKS := tools/route_checks.tcl

# resizer settings that are the router's own
export REPAIR_OPTIONS := tools/repair_options.tcl

# parasitics of the routed block, by the extraction that sign-off runs, in OpenROAD without a display
EXTRACT_TOOL := openroad
EXTRACT_RUN = $(EXTRACT_TOOL) -no_init -no_splash -threads 1 -exit

# final timing of each mode and corner, in the timer that sign-off runs
TIMING_TOOL := openroad
TIMING_RUN = $(TIMING_TOOL) -no_init -no_splash -threads 1 -exit
