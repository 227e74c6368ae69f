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
