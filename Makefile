DESIGN := chebec_nlm
BUILD ?= build/$(DESIGN)
THREADS ?= 4
FLOW_OVERRIDES ?=

include tools/tools.mk

# kit views, as the sign-off command reads them
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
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

RTL_FILES ?= rtl/nlm_pkg.sv $(sort $(filter-out rtl/nlm_pkg.sv,$(wildcard rtl/*.sv)))
RTL_INCLUDES := $(wildcard rtl/*.svh)
export RTL_FILES
export RTL_INCLUDE := rtl
export KEEP_MODULES := nlm_lane

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
PLACED_DEF := $(BUILD)/$(DESIGN).placed.def
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(SLOW_LIB) $(SRAM_SLOW_LIB)
FLOW_COMMON := flow/load.tcl flow/settings.tcl constraints/func.sdc tools/tools.mk $(KIT_VIEWS) $(FLOW_OVERRIDES)

.PHONY: all synth floorplan place check early function model-check ci clean FORCE
all: place check

# content sums
# A stage is redone when the content of one of its inputs changes, not when a file is only touched.
define content_sum
$(BUILD)/sums/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_sum,synth,$(RTL_FILES) $(RTL_INCLUDES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(KIT_VIEWS)))
$(eval $(call content_sum,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,scan,$(BUILD)/1_floorplan.odb flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,pins,$(BUILD)/2_scan.odb flow/pins.tcl flow/west_pins.txt $(FLOW_COMMON)))
$(eval $(call content_sum,power_grid,$(BUILD)/3_pins.odb flow/power_grid.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,global_place,$(BUILD)/4_power_grid.odb flow/global_place.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,detail_place,$(BUILD)/5_global_place.odb flow/detail_place.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,route_estimate,$(BUILD)/6_detail_place.odb flow/route_estimate.tcl $(FLOW_COMMON)))
$(eval $(call content_sum,pictures,$(PLACED_DEF) $(REPORTS)/channel_mouths.txt flow/pictures.tcl flow/settings.tcl))

# synthesis
synth: $(NETLIST)
$(NETLIST): $(BUILD)/sums/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	SYNTH_DIR=$(SYNTH_DIR) SDC=constraints/func.sdc $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack)" $(LOGS)/synth.log

# layout stages
# Each stage reads the database of the one before and writes its own.
define stage
$(BUILD)/$(1): $(BUILD)/sums/$(2).sum
	@mkdir -p $(LOGS) $(REPORTS)
	DB_IN=$(3) DB_OUT=$$@ NETLIST=$(NETLIST) SDC=constraints/func.sdc REPORTS=$(REPORTS) PLACED_DEF=$(PLACED_DEF) \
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
	DB_IN=$(BUILD)/6_detail_place.odb GUIDE=$@ SDC=constraints/func.sdc REPORTS=$(REPORTS) \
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

# the bench on the RTL, with mutants
function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/function

# the model against the cases typed from the specification and the generated weight table
MODEL_CHECK_FILES := -Irtl rtl/nlm_pkg.sv model/nlm_model_pkg.sv rtl/nlm_weight_table.sv tests/nlm_model_check.sv
model-check:
	$(SIM_RUN) $(MODEL_CHECK_FILES) --top nlm_model_check +cases=tests/cases

# what CI runs, in order; the last line counts the steps
CI_STEPS := model-check function synth place check early
ci:
	@for step in $(CI_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "ci: step $$step failed"; exit 1; }; \
	done; \
	echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf $(BUILD)
