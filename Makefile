DESIGN := chebec_nlm
BUILD ?= build/$(DESIGN)
# the routed database that the final views are written from
ROUTED_DB ?= $(BUILD)/10_eco.odb
THREADS ?= 4
FLOW_OVERRIDES ?=
# constraints of the two modes
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

include tools/tools.mk
include tools/checks.mk

# kit views, as the sign-off command reads them
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export PDK_ROOT ?= /opt/pdk
# extraction rules of the kit, which the sign-off command reads too
export EXT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
export SDC_HELPER_DIR := /opt/signoff
export CLOCK_GATE := sg13g2_slgcp_1
export CLOCK_GATE_MIN_BITS ?= 8
export TOP := $(DESIGN)
export THREADS
export FLOW_OVERRIDES
export FUNC_SDC SHIFT_SDC

RTL_FILES ?= rtl/nlm_pkg.sv $(sort $(filter-out rtl/nlm_pkg.sv,$(wildcard rtl/*.sv)))
RTL_INCLUDES := $(wildcard rtl/*.svh)
export RTL_FILES
export RTL_INCLUDE := rtl
export KEEP_MODULES := nlm_lane
# the reference model and the bench, as the own checks run them
BENCH_FILES ?= model/nlm_model_pkg.sv tb/chebec_nlm_tb.sv
# plusargs of the bench wherever the own checks simulate it
BENCH_ARGS ?=

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
PLACED_DEF := $(BUILD)/$(DESIGN).placed.def
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLOW_LIB) $(SRAM_SLOW_LIB) $(EXT_RULES)
FLOW_COMMON := flow/load.tcl flow/regions.tcl $(REPAIR_OPTIONS) flow/settings.tcl $(FUNC_SDC) tools/tools.mk $(KIT_VIEWS) $(FLOW_OVERRIDES)

.PHONY: all synth floorplan place check early function model-check equiv ci clean FORCE
all: place check

# content sums
# A stage is redone when the content of one of its inputs changes, not when a file is only touched.
define content_sum
$(BUILD)/sums/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_sum,synth,$(RTL_FILES) $(RTL_INCLUDES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_VIEWS)))
$(eval $(call content_sum,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,scan,$(BUILD)/1_floorplan.odb flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,pins,$(BUILD)/2_scan.odb flow/pins.tcl flow/west_pins.txt $(FLOW_COMMON)))
$(eval $(call content_sum,power_grid,$(BUILD)/3_pins.odb flow/power_grid.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,global_place,$(BUILD)/4_power_grid.odb flow/global_place.tcl flow/fixed_registers.tcl flow/mouth_units.tcl flow/spares.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,detail_place,$(BUILD)/5_global_place.odb flow/detail_place.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,route_estimate,$(BUILD)/6_detail_place.odb flow/route_estimate.tcl flow/channel_mouths.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,pictures,$(PLACED_DEF) $(REPORTS)/channel_mouths.txt flow/pictures.tcl flow/settings.tcl))

# synthesis
synth: $(NETLIST)
$(NETLIST): $(BUILD)/sums/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	SYNTH_DIR=$(SYNTH_DIR) SDC=$(FUNC_SDC) $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(LOGS)/synth.log

# layout stages
# Each stage reads the database of the one before and writes its own.
define stage
$(BUILD)/$(1): $(BUILD)/sums/$(2).sum
	@mkdir -p $(LOGS) $(REPORTS)
	DB_IN=$(3) DB_OUT=$$@ NETLIST=$(NETLIST) SDC=$(FUNC_SDC) REPORTS=$(REPORTS) PLACED_DEF=$(PLACED_DEF) \
	  $(PNR_RUN) -log $(LOGS)/$(2).log flow/$(2).tcl > /dev/null 2>&1 || (tail -30 $(LOGS)/$(2).log; exit 1)
endef

$(eval $(call stage,1_floorplan.odb,floorplan,))
$(eval $(call stage,2_scan.odb,scan,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_pins.odb,pins,$(BUILD)/2_scan.odb))
$(eval $(call stage,4_power_grid.odb,power_grid,$(BUILD)/3_pins.odb))
$(eval $(call stage,5_global_place.odb,global_place,$(BUILD)/4_power_grid.odb))
$(eval $(call stage,6_detail_place.odb,detail_place,$(BUILD)/5_global_place.odb))

$(PLACED_DEF): $(BUILD)/6_detail_place.odb
$(REPORTS)/channel_mouths.txt: $(BUILD)/route_estimate.guide
$(BUILD)/route_estimate.guide: $(BUILD)/sums/route_estimate.sum
	@mkdir -p $(LOGS) $(REPORTS)
	DB_IN=$(BUILD)/6_detail_place.odb GUIDE=$@ SDC=$(FUNC_SDC) REPORTS=$(REPORTS) \
	  $(PNR_RUN) -log $(LOGS)/route_estimate.log flow/route_estimate.tcl > /dev/null 2>&1 || (tail -30 $(LOGS)/route_estimate.log; exit 1)

$(REPORTS)/placement.png: $(BUILD)/sums/pictures.sum
	@mkdir -p -m 700 $(BUILD)/view
	DEF=$(PLACED_DEF) REPORTS=$(REPORTS) $(VIEW_RUN) flow/pictures.tcl > $(LOGS)/pictures.log 2>&1 || (tail -30 $(LOGS)/pictures.log; exit 1)

floorplan: $(BUILD)/4_power_grid.odb
place: $(PLACED_DEF) $(BUILD)/route_estimate.guide $(REPORTS)/placement.png

# floorplan and scan check
check: $(PLACED_DEF)
	DEF=$(PLACED_DEF) REPORTS=$(REPORTS) $(PNR_RUN) scripts/check_floorplan.tcl

# constraints and taps of the placed design, before routing
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(PLACED_DEF) --out build/signoff/early

# the bench on the RTL, with coverage (kept in CI from RTL freeze on) and mutants
function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the model against the cases typed from the specification and the generated weight table
MODEL_CHECK_FILES := -Irtl rtl/nlm_pkg.sv model/nlm_model_pkg.sv rtl/nlm_weight_table.sv tests/nlm_model_check.sv
model-check:
	$(SIM_RUN) $(MODEL_CHECK_FILES) --top nlm_model_check +cases=tests/cases

# equivalence of the last netlist of the flow with the RTL
# EQUIV_FROM=routed takes the database that the final views are written from.
EQUIV_FROM ?= routed
EQUIV_DB_placed := $(BUILD)/6_detail_place.odb
EQUIV_DB_routed = $(ROUTED_DB)
EQUIV_DB := $(EQUIV_DB_$(EQUIV_FROM))
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST := $(EQUIV_DIR)/$(DESIGN).$(EQUIV_FROM).v
EQUIV_WALL ?= 900

$(EQUIV_NETLIST): $(EQUIV_DB) flow/write_netlist.tcl
	@mkdir -p $(EQUIV_DIR)
	DB_IN=$(EQUIV_DB) NETLIST_OUT=$@ $(PNR_RUN) -log $(EQUIV_DIR)/write_netlist.log flow/write_netlist.tcl > /dev/null 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1)

equiv: $(EQUIV_NETLIST) $(RTL_FILES) $(RTL_INCLUDES)
	EQUIV_SYNTH=$(NETLIST) EQUIV_HINTS=$(SYNTH_DIR)/hints EQUIV_WALL=$(EQUIV_WALL) $(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR)/$(EQUIV_FROM)

# what CI runs, in order; the last line counts the steps
CI_STEPS := model-check quiet-sim function synth place check early route-check hold-paths clock-pins views equiv \
  faults
ci:
	@for step in $(CI_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "ci: step $$step failed"; exit 1; }; \
	done; \
	echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf $(BUILD)

# clock tree, routing and final views
export FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_FAST_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
export TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_TYP_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
export CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export SRAM_GDS := $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
export LAYER_TECH := $(PLATFORM_DIR)/sg13g2.lyt
FINAL := $(BUILD)/final
GUIDE := $(BUILD)/8_global_route.guide
ROUTE_COMMON := flow/load_corners.tcl $(REPAIR_OPTIONS) flow/settings.tcl $(FUNC_SDC) tools/tools.mk $(KIT_VIEWS) $(FAST_LIB) $(SRAM_FAST_LIB) $(FLOW_OVERRIDES)

$(eval $(call content_sum,clock_tree,$(BUILD)/6_detail_place.odb flow/clock_tree.tcl $(SHIFT_SDC) $(ROUTE_COMMON)))
$(eval $(call content_sum,global_route,$(BUILD)/7_clock_tree.odb flow/global_route.tcl flow/channel_mouths.tcl $(ROUTE_COMMON)))
$(eval $(call content_sum,detail_route,$(BUILD)/8_global_route.odb flow/detail_route.tcl $(ROUTE_CHECKS) $(ROUTE_COMMON)))
$(eval $(call content_sum,eco,$(BUILD)/9_detail_route.odb flow/eco.tcl $(SHIFT_SDC) flow/extract.tcl flow/read_parasitics.tcl $(ROUTE_CHECKS) $(ROUTE_COMMON) $(CELL_LEF) $(SRAM_LEF)))
$(eval $(call content_sum,final,$(ROUTED_DB) flow/final.tcl flow/extract.tcl flow/timing_report.tcl flow/gds.py flow/routed_picture.tcl scripts/clock_report.tcl $(SHIFT_SDC) $(ROUTE_COMMON) $(CELL_LEF) $(SRAM_LEF) $(TYP_LIB) $(SRAM_TYP_LIB)))

define route_stage
$(BUILD)/$(1): $(BUILD)/sums/$(2).sum
	@mkdir -p $(LOGS) $(REPORTS)
	DB_IN=$(3) DB_OUT=$$@ GUIDE=$(GUIDE) SDC=$(FUNC_SDC) REPORTS=$(REPORTS) \
	  $(PNR_RUN) -log $(LOGS)/$(2).log flow/$(2).tcl > /dev/null 2>&1 || (tail -30 $(LOGS)/$(2).log; exit 1)
	@cat $(REPORTS)/$(2)_summary.txt 2>/dev/null || true
endef

$(eval $(call route_stage,7_clock_tree.odb,clock_tree,$(BUILD)/6_detail_place.odb))
$(eval $(call route_stage,8_global_route.odb,global_route,$(BUILD)/7_clock_tree.odb))
$(eval $(call route_stage,9_detail_route.odb,detail_route,$(BUILD)/8_global_route.odb))

# repair on the routed wires, extracted as sign-off extracts them
ROUTED_SPEF := $(BUILD)/parasitics_routed
$(BUILD)/10_eco.odb: $(BUILD)/sums/eco.sum
	@mkdir -p $(LOGS) $(REPORTS) $(ROUTED_SPEF)
	DEF=$(BUILD)/9_detail_route.def SPEF_DIR=$(ROUTED_SPEF) $(EXTRACT_RUN) flow/extract.tcl > $(LOGS)/extract_routed.log 2>&1 \
	  || (tail -30 $(LOGS)/extract_routed.log; exit 1)
	DB_IN=$(BUILD)/9_detail_route.odb DB_OUT=$@ SPEF_DIR=$(ROUTED_SPEF) SDC=$(FUNC_SDC) REPORTS=$(REPORTS) \
	  $(PNR_RUN) -log $(LOGS)/eco.log flow/eco.tcl > /dev/null 2>&1 || (tail -30 $(LOGS)/eco.log; exit 1)
	@cat $(REPORTS)/eco_summary.txt 2>/dev/null || true

# final DEF, netlists, parasitics, GDS, timing by mode and corner, and picture
# The six timing sessions run side by side, one thread each.
RC_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
$(FINAL)/chebec_nlm.def: $(BUILD)/sums/final.sum
	@mkdir -p $(FINAL) $(LOGS) $(REPORTS)
	DB_IN=$(ROUTED_DB) FINAL=$(FINAL) SDC=$(FUNC_SDC) REPORTS=$(REPORTS) \
	  $(PNR_RUN) -log $(LOGS)/final.log flow/final.tcl > /dev/null 2>&1 || (tail -30 $(LOGS)/final.log; exit 1)
	DEF=$(FINAL)/chebec_nlm.def SPEF_DIR=$(FINAL) $(EXTRACT_RUN) flow/extract.tcl > $(LOGS)/extract_final.log 2>&1 \
	  || (tail -30 $(LOGS)/extract_final.log; exit 1)
	jobs=""; \
	for mode in func shift; do \
	  for corner in $(RC_CORNERS); do \
	    DEF=$(FINAL)/chebec_nlm.def MODE=$$mode CORNER=$$corner SDC=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ) SPEF_DIR=$(FINAL) REPORTS=$(REPORTS) \
	      $(TIMING_RUN) flow/timing_report.tcl > $(LOGS)/timing_$${mode}_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!:$${mode}_$$corner"; \
	  done; \
	done; \
	status=0; \
	for job in $$jobs; do \
	  wait $${job%%:*} || { tail -30 $(LOGS)/timing_$${job#*:}.log; status=1; }; \
	done; \
	[ $$status -eq 0 ]
	DEF=$(FINAL)/chebec_nlm.def GDS=$(FINAL)/chebec_nlm.gds $(GDS_RUN) flow/gds.py > $(LOGS)/gds.log 2>&1 || (tail -30 $(LOGS)/gds.log; exit 1)
	@mkdir -p -m 700 $(BUILD)/view
	DEF=$(FINAL)/chebec_nlm.def REPORTS=$(REPORTS) $(VIEW_RUN) flow/routed_picture.tcl > $(LOGS)/routed_picture.log 2>&1 || (tail -30 $(LOGS)/routed_picture.log; exit 1)
	@cat $(foreach mode,func shift,$(foreach corner,$(RC_CORNERS),$(REPORTS)/final_timing_$(mode)_$(corner).txt))

# clock insertion delay and skew at each corner
clock-report: $(FINAL)/chebec_nlm.def
	DB_IN=$(ROUTED_DB) SDC=$(FUNC_SDC) SPEF_DIR=$(FINAL) REPORTS=$(REPORTS) \
	  $(PNR_RUN) scripts/clock_report.tcl

# register clock arrivals on the estimates against the extracted wires of the same routed tree
ESTIMATE_DB ?= $(ROUTED_DB)
ESTIMATE_SPEF_DIR ?= $(FINAL)
clock-estimate:
	DB_IN=$(ESTIMATE_DB) SDC=$(FUNC_SDC) SPEF_DIR=$(ESTIMATE_SPEF_DIR) REPORTS=$(REPORTS) \
	  $(PNR_RUN) scripts/clock_estimate.tcl

clock: $(BUILD)/7_clock_tree.odb
route: $(BUILD)/10_eco.odb
final: $(FINAL)/chebec_nlm.def clock-report
.PHONY: clock route final clock-report clock-estimate

# operands of the previous-frame lanes held through spatial-only frames, on the RTL
QUIET_DIR ?= build/quiet
quiet-sim:
	@mkdir -p $(QUIET_DIR)
	$(SIM_RUN) +define+FUNCTIONAL -I$(RTL_INCLUDE) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tests/nlm_quiet_monitor.sv \
	  --top chebec_nlm_tb +test=spatial $(BENCH_ARGS) > $(QUIET_DIR)/quiet.log 2>&1; status=$$?; \
	  grep -E "BENCH|QUIET|rror" $(QUIET_DIR)/quiet.log | tail -4; \
	  [ $$status -eq 0 ] && grep -q "^QUIET PASS" $(QUIET_DIR)/quiet.log && grep -q "BENCH PASS" $(QUIET_DIR)/quiet.log
.PHONY: quiet-sim

# checks of the placed design, or of the final one once it exists
CHECK_THREADS ?= 3
CHECK_DIR ?= build/checks
FINAL_DEF := $(BUILD)/final/$(DESIGN).def
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
PLACED_NETLIST := $(BUILD)/$(DESIGN).placed.v
CHECK_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))
CHECK_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
CHECK_SYNTH_NETLIST ?= $(NETLIST)
CHECK_GDS ?= $(wildcard $(FINAL_GDS))
CHECK_SPEF ?= $(wildcard $(BUILD)/final/$(DESIGN).typ_1p20V_25C.spef)
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
SIM_MODELS := $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(KIT_CELL_MODELS)/sg13g2_stdcell.v -v $(KIT_CELL_MODELS)/sg13g2_udp.v
GATE_SIM = $(SIM_RUN) $(SIM_GATE_OPTIONS) $(SIM_GATE_TIMESCALE) $(SIM_THREADS) $(CHECK_THREADS)
# the reset and scan benches, each named after its top module, and the macros' test-port monitor beside them
RESET_TB ?= tests/chebec_nlm_reset_tb.sv
SCAN_TB ?= tests/chebec_nlm_scan_tb.sv
CHECK_MONITOR ?= tests/nlm_mbist_monitor.sv
RESET_TOP = $(basename $(notdir $(RESET_TB)))
SCAN_TOP = $(basename $(notdir $(SCAN_TB)))
.PHONY: reset-sim scan-sim power gated topmetal2 checks

$(PLACED_NETLIST): $(BUILD)/6_detail_place.odb
	DB_IN=$< NETLIST_OUT=$@ $(CHECK_PNR_RUN) scripts/write_netlist.tcl > /dev/null

# reset from X at the minimum length: RTL, synthesized netlist and the layout's netlist
reset-sim: $(CHECK_SYNTH_NETLIST) $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	$(SIM_RUN) +define+FUNCTIONAL -I$(RTL_INCLUDE) $(RTL_FILES) $(SIM_MODELS) $(CHECK_MONITOR) $(RESET_TB) \
	  --top $(RESET_TOP) $(SIM_THREADS) $(CHECK_THREADS) > $(CHECK_DIR)/reset_rtl.log 2>&1; \
	  rtl=$$?; grep -E "^cycle|checked|RESET X" $(CHECK_DIR)/reset_rtl.log | sed "s/^/rtl: /"; \
	$(GATE_SIM) $(CHECK_SYNTH_NETLIST) $(SIM_MODELS) $(CHECK_MONITOR) $(RESET_TB) \
	  --top $(RESET_TOP) > $(CHECK_DIR)/reset_netlist.log 2>&1; \
	  netlist=$$?; grep -E "^cycle|checked|RESET X" $(CHECK_DIR)/reset_netlist.log | sed "s/^/netlist: /"; \
	$(GATE_SIM) $(CHECK_NETLIST) $(SIM_MODELS) $(CHECK_MONITOR) $(RESET_TB) \
	  --top $(RESET_TOP) > $(CHECK_DIR)/reset_layout.log 2>&1; \
	  layout=$$?; grep -E "^cycle|checked|RESET X" $(CHECK_DIR)/reset_layout.log | sed "s/^/layout: /"; \
	grep -q "RESET X CHECK PASS" $(CHECK_DIR)/reset_rtl.log && grep -q "RESET X CHECK PASS" $(CHECK_DIR)/reset_netlist.log && \
	  grep -q "RESET X CHECK PASS" $(CHECK_DIR)/reset_layout.log && [ $$rtl -eq 0 ] && [ $$netlist -eq 0 ] && [ $$layout -eq 0 ]

# scan shift through every chain, lengths traced in the layout
scan-sim: $(CHECK_DEF) $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	DEF=$(CHECK_DEF) CHAINS=$(CHECK_DIR)/chains.txt $(CHECK_PNR_RUN) scripts/scan_chains.tcl > $(CHECK_DIR)/chains.log 2>&1; \
	  status=$$?; grep -E "^chain|flip-flops|SCAN CHAINS" $(CHECK_DIR)/chains.log || tail -12 $(CHECK_DIR)/chains.log; \
	  [ $$status -eq 0 ]
	$(GATE_SIM) $(CHECK_NETLIST) $(SIM_MODELS) $(CHECK_MONITOR) $(SCAN_TB) --top $(SCAN_TOP) \
	  $$(awk '{printf "+length%d=%d ", $$1, $$2; if ($$3) printf "+invert%d ", $$1}' $(CHECK_DIR)/chains.txt) \
	  > $(CHECK_DIR)/scan_sim.log 2>&1; status=$$?; tail -10 $(CHECK_DIR)/scan_sim.log; \
	  [ $$status -eq 0 ] && grep -q "SCAN SHIFT PASS" $(CHECK_DIR)/scan_sim.log

# standard-cell power of the three bench runs at the typical corner
# The simulator writes the activity of every net from its command line, because the bench itself writes no file.
POWER_RUNS := workload idle spatial
power: $(CHECK_DEF) $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/power
	for run in $(POWER_RUNS); do \
	  $(GATE_SIM) $(SIM_RANDOM_START) $(CHECK_NETLIST) $(SIM_MODELS) $(BENCH_FILES) --top chebec_nlm_tb +test=$$run $(BENCH_ARGS) \
	    $(call SIM_ACTIVITY,$(CHECK_DIR)/power/$$run.saif,chebec_nlm_tb.dut) > $(CHECK_DIR)/power/$$run.log 2>&1 && \
	    grep -q "BENCH PASS" $(CHECK_DIR)/power/$$run.log || { tail -5 $(CHECK_DIR)/power/$$run.log; exit 1; }; \
	done
	DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) THREADS=$(CHECK_THREADS) REPORTS=$(CHECK_DIR)/power ACTIVITY_SCOPE=chebec_nlm_tb/dut \
	  RUNS="$(foreach run,$(POWER_RUNS),$(run) $(CHECK_DIR)/power/$(run).saif)" \
	  $(CHECK_PNR_RUN) scripts/power.tcl > $(CHECK_DIR)/power/power.log 2>&1; status=$$?; \
	  grep -E "^parasitics|standard cells|unknown for|/ workload|^power:|POWER" $(CHECK_DIR)/power/power.log || tail -12 $(CHECK_DIR)/power/power.log; \
	  [ $$status -eq 0 ]

# the same figures by unit and clock level from activity files already written, without simulating again
POWER_SAIF_DIR ?= $(CHECK_DIR)/power
POWER_BREAKDOWN_DIR := $(CHECK_DIR)/power_breakdown
power-breakdown: $(CHECK_DEF)
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) THREADS=$(CHECK_THREADS) REPORTS=$(POWER_BREAKDOWN_DIR) ACTIVITY_SCOPE=chebec_nlm_tb/dut \
	  RUNS="$(foreach run,$(POWER_RUNS),$(run) $(POWER_SAIF_DIR)/$(run).saif)" \
	  $(CHECK_PNR_RUN) scripts/power.tcl > $(POWER_BREAKDOWN_DIR)/power.log 2>&1; status=$$?; \
	  grep -E "^parasitics|^clock trace|^units|standard cells|by unit|spare|clock network|/ workload|^power:|POWER" \
	    $(POWER_BREAKDOWN_DIR)/power.log || tail -12 $(POWER_BREAKDOWN_DIR)/power.log; \
	  [ $$status -eq 0 ]
.PHONY: power-breakdown

# flip-flops behind clock gates, traced in the netlist
gated: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	NETLIST=$(CHECK_NETLIST) $(CHECK_PNR_RUN) scripts/clock_gating.tcl > $(CHECK_DIR)/gated.log 2>&1; status=$$?; \
	  grep -E "flip-flops|clock pins|CLOCK GATING" $(CHECK_DIR)/gated.log || tail -12 $(CHECK_DIR)/gated.log; \
	  [ $$status -eq 0 ]

# nothing on TopMetal2, and the kit's TM2.bR measured should anything appear
topmetal2: $(CHECK_DEF) $(CHECK_GDS)
	@mkdir -p $(CHECK_DIR)
	$(LAYOUT_CHECK_RUN) scripts/topmetal2.py -rd def=$(CHECK_DEF) $(if $(CHECK_GDS),-rd gds=$(CHECK_GDS)) \
	  -rd layer_map=$(KIT_LAYER_MAP) -rd "lef_files=$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" > $(CHECK_DIR)/topmetal2.log 2>&1; \
	  status=$$?; grep -v "^Warning" $(CHECK_DIR)/topmetal2.log; [ $$status -eq 0 ]

# spare cells in every stage's database: ties, open outputs, moves, reach of each kind, and the count by unit
SPARE_STAGES := 5_global_place 6_detail_place 7_clock_tree 8_global_route 9_detail_route 10_eco
spares: $(BUILD)/6_detail_place.odb
	@mkdir -p $(CHECK_DIR)/spares
	@status=0; previous=""; \
	for stage in $(SPARE_STAGES); do \
	  [ -f $(BUILD)/$$stage.odb ] || { echo "$$stage: no database, not checked"; continue; }; \
	  log=$(CHECK_DIR)/spares/$$stage.log; \
	  DB_IN=$(BUILD)/$$stage.odb SPARE_GROUPS=$(REPORTS)/spare_groups.txt POSITIONS_IN=$$previous \
	    POSITIONS_OUT=$(CHECK_DIR)/spares/$$stage.positions $(CHECK_PNR_RUN) scripts/spare_cells.tcl > $$log 2>&1 || status=1; \
	  echo "$$stage: $$(grep -E '^since|^fail|^SPARE CELLS' $$log | tr '\n' ' ')"; \
	  grep -q "^SPARE CELLS PASS" $$log || status=1; \
	  previous=$(CHECK_DIR)/spares/$$stage.positions; \
	done; \
	grep -vE "^(read|generated-by|\[INFO)" $$log; \
	exit $$status
.PHONY: spares

checks: reset-sim scan-sim gated topmetal2 spares power

# the worst paths of setup at the slow corner and of hold at the fast one in the functional mode, one path an
# endpoint, sorted by class, unit and cause by scripts/path_classes.py; a placed database is timed on the placement
# estimates with ideal clocks (PATH_DB=$(BUILD)/6_detail_place.odb PATH_SPEF_DIR= PATH_CLOCK_TREE=0)
PATH_DB ?= $(ROUTED_DB)
PATH_SPEF_DIR ?= $(FINAL)
PATH_CLOCK_TREE ?= 1
PATH_COUNT ?= 200
PATH_DIR ?= $(REPORTS)/paths
# It reads the database as it stands and builds nothing.
path-classes:
	@test -f $(PATH_DB) || { echo "path-classes: no database $(PATH_DB)"; exit 1; }
	@mkdir -p $(PATH_DIR)
	@jobs=""; \
	for check in setup:slow hold:fast; do \
	  name=$${check%%:*}_$${check#*:}; \
	  DB_IN=$(PATH_DB) SPEF_DIR=$(PATH_SPEF_DIR) CLOCK_TREE=$(PATH_CLOCK_TREE) SDC=$(FUNC_SDC) CHECK=$${check%%:*} \
	    CORNER=$${check#*:} COUNT=$(PATH_COUNT) OUT=$(PATH_DIR)/$$name REPORTS=$(PATH_DIR) \
	    $(PNR_RUN) -log $(PATH_DIR)/$$name.log scripts/path_classes.tcl > /dev/null 2>&1 & \
	  jobs="$$jobs $$!:$$name"; \
	done; \
	status=0; \
	for job in $$jobs; do wait $${job%%:*} || { tail -20 $(PATH_DIR)/$${job#*:}.log; status=1; }; done; \
	[ $$status -eq 0 ]
	$(PYTHON) scripts/path_classes.py $(PATH_DIR)/setup_slow $(PATH_DIR)/hold_fast \
	  > $(PATH_DIR)/classes.txt; status=$$?; cat $(PATH_DIR)/classes.txt; [ $$status -eq 0 ]
.PHONY: path-classes

# the stop of both input ports, the output register and every macro's functional enable from edge S + 2 of a
# self-test run, on timed paths from the hold register (scripts/hold_paths.tcl); HOLD_DB and HOLD_SPEF_DIR name
# another routed layout
HOLD_DB ?= $(ROUTED_DB)
HOLD_SPEF_DIR ?= $(FINAL)
HOLD_DIR ?= $(REPORTS)/hold_paths
hold-paths:
	@test -f $(HOLD_DB) || { echo "hold-paths: no database $(HOLD_DB)"; exit 1; }
	@ls $(HOLD_SPEF_DIR)/*.spef > /dev/null || { echo "hold-paths: no extraction in $(HOLD_SPEF_DIR)"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@rm -f $(HOLD_DIR)/hold_paths.txt
	@DB_IN=$(HOLD_DB) SPEF_DIR=$(HOLD_SPEF_DIR) SDC=$(FUNC_SDC) REPORTS=$(HOLD_DIR) \
	  $(PNR_RUN) -log $(HOLD_DIR)/hold_paths.log scripts/hold_paths.tcl > /dev/null 2>&1 \
	  || { tail -20 $(HOLD_DIR)/hold_paths.log; exit 1; }
	@cat $(HOLD_DIR)/hold_paths.txt
	@grep -q "^HOLD PATHS PASS" $(HOLD_DIR)/hold_paths.txt
.PHONY: hold-paths

# routed design: constraints, macros, supplies, wiring, router markers and slack in each mode
# An SDC object that matches nothing is only warned of, so the log is read for it.
route-check: $(FINAL)/chebec_nlm.def
	@for mode in func shift; do \
	  log=$(LOGS)/route_check_$$mode.log; \
	  DB_IN=$(ROUTED_DB) SDC=$$( [ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC) ) SPEF_DIR=$(FINAL) REPORTS=$(REPORTS) \
	    $(PNR_RUN) -log $$log scripts/route_check.tcl > /dev/null 2>&1; status=$$?; \
	  echo "mode $$mode"; grep -E "^(PASS|FAIL)" $$log; \
	  unmatched=$$(grep -cE "STA-0(363|366|473)|not found" $$log); \
	  echo "$$unmatched constraints that match nothing"; \
	  [ $$status -eq 0 ] && [ $$unmatched -eq 0 ] && grep -q "^PASS: " $$log || exit 1; \
	done
.PHONY: route-check


# both clock pins of each macro on one net, driven by a buffer of the macros' branch for that macro alone
clock-pins: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	@DEF=$(FINAL_DEF) $(CHECK_PNR_RUN) scripts/macro_clock_pins.tcl > $(CHECK_DIR)/clock_pins.log 2>&1; status=$$?; \
	  grep -vE "^(read|generated-by|\[INFO)" $(CHECK_DIR)/clock_pins.log; \
	  [ $$status -eq 0 ] && grep -q "^MACRO CLOCK PINS PASS" $(CHECK_DIR)/clock_pins.log
.PHONY: clock-pins

# own benches of the self-test, with hierarchical access: each class of fault in every macro in turn, then no
# fault; a run passes on its PASS line, the monitor's and exit 0
FAULT_TB := tests/chebec_nlm_mbist_tb.sv
FAULTS := none stuck0 stuck1 rise fall address coupling
FAULT_DIR := $(CHECK_DIR)/faults
RTL_SIM = $(SIM_RUN) +define+FUNCTIONAL -I$(RTL_INCLUDE) $(RTL_FILES) $(SIM_MODELS) $(SIM_THREADS) $(CHECK_THREADS)
faults:
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)
	@status=0; \
	for fault in $(FAULTS); do \
	  log=$(FAULT_DIR)/$$fault.log; \
	  $(RTL_SIM) $(CHECK_MONITOR) $(FAULT_TB) --top chebec_nlm_mbist_tb +fault=$$fault > $$log 2>&1; run=$$?; \
	  if [ $$run -eq 0 ] && grep -q "^MBIST FAULTS PASS" $$log && grep -q "^MBIST MONITOR PASS" $$log; then \
	    grep "^MBIST FAULTS PASS" $$log; \
	  else \
	    echo "$$fault: fails, exit $$run"; grep -m5 -i -E "fail|error" $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# a 512x512 temporal frame after a self-test run, checked against the model; the sign-off runs keep to small frames
FULL_FRAME_DIR := $(CHECK_DIR)/full_frame
full-frame:
	@mkdir -p $(FULL_FRAME_DIR)
	@$(RTL_SIM) $(BENCH_FILES) --top chebec_nlm_tb +test=full_frame > $(FULL_FRAME_DIR)/full_frame.log 2>&1; status=$$?; \
	  grep -E "^BENCH|frames checked" $(FULL_FRAME_DIR)/full_frame.log | head -12; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(FULL_FRAME_DIR)/full_frame.log && \
	  ! grep -q "BENCH FAIL" $(FULL_FRAME_DIR)/full_frame.log
.PHONY: faults full-frame

# the sign-off command's bench alone, as a quick run while working
bench:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench
.PHONY: bench

# The sign-off command ran out of memory at eight jobs beside other work, so it takes five. SIGNOFF_FLAGS can add
# --record or --release.
SIGNOFF_JOBS ?= 5
SIGNOFF_FLAGS ?=

# power and IR drop of a self-test run: the sign-off command's own checks with the bench's self-test run as the
# workload, in a configuration of its own
power-selftest: $(FINAL_DEF)
	signoff run signoff/$(DESIGN)_selftest.toml -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff/selftest
.PHONY: power-selftest

# earlier releases from their release commits
include releases.mk

# the whole sign-off: release 2.0 built from its commit, whose abstract the frozen check keeps, and every layout stage
# of this design to GDS; then the comparison of the two layouts, equivalence, the own checks and views, and the
# sign-off command; make -j 2 builds the two layouts side by side
SIGNOFF_STEPS := equiv clock-report route-check hold-paths checks clock-pins quiet-sim views path-classes faults \
  full-frame power-selftest
signoff: $(FINAL_DEF) release-2.0
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed"; status=1; }; \
	done; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	exit $$status
.PHONY: signoff

# hand-off views
include views.mk
