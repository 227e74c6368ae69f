# checks of the layout in the router's shell, on their own thread count
CHECK_PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# gate-level runs, whose netlist sets no time unit
SIM_GATE_TIMESCALE := --timescale 1ns/1ps

# toggles and high time of every net under a scope, written by the simulator for power: $(call SIM_ACTIVITY,FILE,SCOPE)
SIM_ACTIVITY = --activity $(1) --activity-scope $(2)

# cell models' flip-flops and latches start from a fixed random state, as silicon does, not from X
SIM_RANDOM_START := -initreg random:7
