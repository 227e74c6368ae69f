# release 2.0: release 1.2's function with a memory self-test of the twelve macros, at 160 MHz in the outline of 1.x
# rtl/ stays 1.1's. The source of 2.0 is a copy of rtl/, model/ and tb/ with release 1.2's patches applied, then the
# bench patch of 2.0, then 2.0's own modules (bist/rtl/) in place of rtl/'s files of the same name. Its layout is
# built by the same flow, with 2.0's constraints and settings, in a folder of its own.
BIST := bist
BIST_NAME := $(DESIGN)_$(BIST)
BIST_BUILD ?= build/$(BIST_NAME)
BIST_SRC := $(BIST_BUILD)/src
BIST_MODULES := $(sort $(wildcard $(BIST)/rtl/*.sv))
BIST_PATCHES := $(sort $(wildcard $(BIST)/*.patch))
BIST_RTL_FILES := $(BIST_SRC)/rtl/nlm_pkg.sv \
  $(sort $(filter-out %/nlm_pkg.sv,$(patsubst rtl/%,$(BIST_SRC)/rtl/%,$(wildcard rtl/*.sv)) \
    $(patsubst $(BIST)/rtl/%,$(BIST_SRC)/rtl/%,$(BIST_MODULES))))

# 2.0's source: 1.1's files, release 1.2's patches, 2.0's bench patch, then 2.0's modules
BIST_INPUTS := $(ECO_PATCHES) $(ECO_SOURCES) $(BIST_PATCHES) $(BIST_MODULES)
$(BIST_BUILD)/sums/source.sum: $(BIST_INPUTS) FORCE
	@mkdir -p $(@D)
	@(echo $(BIST_INPUTS); cat $(BIST_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BIST_SRC)/applied: $(BIST_BUILD)/sums/source.sum
	rm -rf $(BIST_SRC)
	mkdir -p $(BIST_SRC)
	cp -r rtl model tb $(BIST_SRC)/
	for patch in $(ECO_PATCHES) $(BIST_PATCHES); do patch -s -d $(BIST_SRC) -p1 < $$patch || exit 1; done
	$(if $(BIST_MODULES),cp $(BIST_MODULES) $(BIST_SRC)/rtl/)
	touch $@
bist-source: $(BIST_SRC)/applied
.PHONY: bist-source

# the bench on 2.0's RTL, as CI runs it; then with coverage and mutants
bist-bench: $(BIST_SRC)/applied
	signoff run signoff/$(BIST_NAME).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(BIST)_bench
bist-function: $(BIST_SRC)/applied
	signoff run signoff/$(BIST_NAME).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(BIST)_function
.PHONY: bist-bench bist-function

# the flow's own targets on 2.0's copy, constraints, settings and layout, in a make of their own
# The own checks run 2.0's reset and scan benches with the macros' monitor, which bist/bench.mk names.
BIST_SDC_DIR := constraints/$(BIST)
BIST_SETTINGS := flow/$(BIST).tcl
BIST_CHECK_DIR := build/checks_$(BIST)
BIST_MAKE = $(MAKE) --no-print-directory BUILD=$(BIST_BUILD) ROUTED_DB=$(BIST_BUILD)/10_eco.odb \
  FUNC_SDC=$(BIST_SDC_DIR)/func.sdc SHIFT_SDC=$(BIST_SDC_DIR)/shift.sdc FLOW_OVERRIDES=$(BIST_SETTINGS) \
  RTL_FILES="$(BIST_RTL_FILES)" RTL_INCLUDES="$(wildcard $(BIST_SRC)/rtl/*.svh)" RTL_INCLUDE=$(BIST_SRC)/rtl \
  BENCH_FILES="$(BIST_SRC)/model/nlm_model_pkg.sv $(BIST_SRC)/tb/chebec_nlm_tb.sv" \
  RESET_TB="$(BIST_RESET_TB)" SCAN_TB="$(BIST_SCAN_TB)" CHECK_MONITOR="$(BIST_MONITOR)" \
  VIEW_RTL=$(BIST_SRC)/rtl/$(DESIGN).sv CHECK_DIR=$(BIST_CHECK_DIR) QUIET_DIR=build/quiet_$(BIST) \
  EQUIV_DIR=build/equiv_$(BIST)
BIST_FINAL_DEF := $(BIST_BUILD)/final/$(DESIGN).def

# synthesis, placement and the placed checks of 2.0
bist-synth: $(BIST_SRC)/applied
	$(BIST_MAKE) synth
bist-place: bist-synth
	$(BIST_MAKE) place check
# 2.0's constraints and taps on its placed DEF
bist-early: bist-place
	signoff run signoff/$(BIST_NAME).toml -j $(THREADS) --early $(BIST_BUILD)/$(DESIGN).placed.def \
	  --out build/signoff/$(BIST)_early
.PHONY: bist-synth bist-place bist-early

# CI: 2.0's bench, its synthesis and placement, and its constraints and taps on the placed DEF
CI_STEPS += bist-bench bist-early

# the worst paths of 2.0, sorted by class, unit and cause: placed (estimates, ideal clocks) or routed
bist-paths-placed: bist-place
	$(BIST_MAKE) path-classes PATH_DB=$(BIST_BUILD)/6_detail_place.odb PATH_SPEF_DIR= PATH_CLOCK_TREE=0 \
	  PATH_DIR=$(BIST_BUILD)/reports/paths_placed
bist-paths: bist-route
	$(BIST_MAKE) $(BIST_FINAL_DEF) path-classes
.PHONY: bist-paths-placed bist-paths

# clock tree, routing, repair on extracted wires and the final views, then the macros' clock pins
bist-route: bist-place
	$(BIST_MAKE) route
bist-final: bist-route
	$(BIST_MAKE) final
	$(MAKE) --no-print-directory bist-clock-pins
.PHONY: bist-route bist-final

# each macro's A_CLK and A_BIST_CLK on one net, driven by a buffer of the macros' branch for that macro alone
BIST_CLOCK_DEF ?= $(BIST_FINAL_DEF)
bist-clock-pins:
	@test -f $(BIST_CLOCK_DEF) || { echo "bist-clock-pins: no DEF $(BIST_CLOCK_DEF)"; exit 1; }
	@mkdir -p $(BIST_CHECK_DIR)
	@DEF=$(BIST_CLOCK_DEF) FLOW_OVERRIDES=$(BIST_SETTINGS) $(CHECK_PNR_RUN) scripts/macro_clock_pins.tcl \
	  > $(BIST_CHECK_DIR)/clock_pins.log 2>&1; status=$$?; \
	  grep -vE "^(read|generated-by|\[INFO)" $(BIST_CHECK_DIR)/clock_pins.log; \
	  [ $$status -eq 0 ] && grep -q "^MACRO CLOCK PINS PASS" $(BIST_CHECK_DIR)/clock_pins.log
.PHONY: bist-clock-pins

# equivalence of the routed netlist with 2.0's RTL
bist-equiv: bist-final
	$(BIST_MAKE) equiv
.PHONY: bist-equiv

# the project's own checks on 2.0's layout
BIST_CHECKS := clock-report route-check reset-sim scan-sim gated topmetal2 spares power quiet-sim views
bist-checks: bist-final
	@status=0; \
	for step in $(BIST_CHECKS); do \
	  $(BIST_MAKE) $$step || { echo "make bist-checks: $$step failed"; status=1; }; \
	done; \
	exit $$status
.PHONY: bist-checks

# the LEF abstract of 2.0 against 1.1's: header, obstructions and every 1.x pin kept, the west order unchanged, and
# only the self-test's pins added, on the south edge
bist-lef: bist-final
	$(BIST_MAKE) $(BIST_BUILD)/views/$(DESIGN).lef
	$(MAKE) --no-print-directory $(BUILD)/views/$(DESIGN).lef
	@mkdir -p $(BIST_CHECK_DIR)
	@$(PYTHON) scripts/lef_pins.py $(BUILD)/views/$(DESIGN).lef $(BIST_BUILD)/views/$(DESIGN).lef \
	  --west-pins flow/west_pins.txt --new 'mbist_*' --edge south > $(BIST_CHECK_DIR)/lef_pins.txt; status=$$?; \
	  grep -E "^(fail|lef|LEF)" $(BIST_CHECK_DIR)/lef_pins.txt; exit $$status
.PHONY: bist-lef

# power and IR drop of a self-test run: the sign-off command's own checks with the bench's self-test run as the
# workload, named in a configuration of its own
bist-power-selftest: bist-final
	signoff run signoff/$(BIST_NAME)_selftest.toml -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff/$(BIST)_selftest
.PHONY: bist-power-selftest

# the whole sign-off of 2.0: layout, equivalence, own checks and views, then the sign-off command
BIST_SIGNOFF_STEPS := bist-equiv bist-checks bist-clock-pins bist-lef bist-paths bist-faults bist-full-frame \
  bist-power-selftest
bist-signoff: bist-final
	@status=0; \
	for step in $(BIST_SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "make bist-signoff: $$step failed"; status=1; }; \
	done; \
	signoff run signoff/$(BIST_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(BIST) || status=1; \
	exit $$status
.PHONY: bist-signoff

# own benches of 2.0
include $(BIST)/bench.mk
