# the 180 MHz grade of release 1.3: release 1.2's function on all layers at 5.555 ns, a drop-in for the 160 MHz
# block in the same outline and pins
# rtl/ stays 1.1's. The grade's source is a copy of rtl/, model/ and tb/ with release 1.2's patches applied and the
# grade's own modules (grade_180/rtl/) in place of rtl/'s files of the same name. Its layout is built by the same
# flow, with the grade's constraints and settings, in a folder of its own.
GRADE := 180
GRADE_NAME := $(DESIGN)_$(GRADE)
GRADE_DIR := grade_$(GRADE)
GRADE_BUILD ?= build/$(GRADE_NAME)
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_SDC_DIR := constraints/grade_$(GRADE)
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
GRADE_PERIOD := 5.555
GRADE_MODULES := $(sort $(wildcard $(GRADE_DIR)/rtl/*.sv))
GRADE_RTL_FILES := $(GRADE_SRC)/rtl/nlm_pkg.sv \
  $(sort $(filter-out %/nlm_pkg.sv,$(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(wildcard rtl/*.sv))))
GRADE_NETLIST := $(GRADE_BUILD)/synth/$(DESIGN).v

# the flow's own targets on the grade's copy, constraints, settings and layout, in a make of their own
# The bench runs at the grade's clock wherever the project's checks simulate it, so that activity per nanosecond,
# and with it power, is that of 180 MHz.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) ROUTED_DB=$(GRADE_BUILD)/10_eco.odb \
  FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc SHIFT_SDC=constraints/shift.sdc FLOW_OVERRIDES=$(GRADE_SETTINGS) \
  RTL_FILES="$(GRADE_RTL_FILES)" RTL_INCLUDES="$(wildcard $(GRADE_SRC)/rtl/*.svh)" RTL_INCLUDE=$(GRADE_SRC)/rtl \
  BENCH_FILES="$(GRADE_SRC)/model/nlm_model_pkg.sv $(GRADE_SRC)/tb/chebec_nlm_tb.sv" \
  BENCH_ARGS=+period_ns=$(GRADE_PERIOD) CHECK_DIR=build/checks_$(GRADE) QUIET_DIR=build/quiet_$(GRADE) \
  EQUIV_DIR=build/equiv_$(GRADE)

# the grade's source: 1.1's files, release 1.2's patches, then the grade's modules
GRADE_INPUTS := $(ECO_PATCHES) $(ECO_SOURCES) $(GRADE_MODULES)
$(GRADE_BUILD)/sums/source.sum: $(GRADE_INPUTS) FORCE
	@mkdir -p $(@D)
	@(echo $(GRADE_INPUTS); cat $(GRADE_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(GRADE_SRC)/applied: $(GRADE_BUILD)/sums/source.sum
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl model tb $(GRADE_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(GRADE_SRC) -p1 < $$patch || exit 1; done
	$(if $(GRADE_MODULES),cp $(GRADE_MODULES) $(GRADE_SRC)/rtl/)
	touch $@
grade-source: $(GRADE_SRC)/applied
.PHONY: grade-source

# synthesis, placement and the placed checks of the grade
grade-synth: $(GRADE_SRC)/applied
	$(GRADE_MAKE) synth
grade-place: grade-synth
	$(GRADE_MAKE) place check
# the grade's constraints and taps on its placed DEF
grade-early: grade-place
	signoff run signoff/$(GRADE_NAME).toml -j $(THREADS) --early $(GRADE_BUILD)/$(DESIGN).placed.def \
	  --out build/signoff/$(GRADE)_early
.PHONY: grade-synth grade-place grade-early

# the worst paths of the grade, sorted by class, unit and cause: placed (estimates, ideal clocks) or routed
grade-paths-placed: grade-place
	$(GRADE_MAKE) path-classes PATH_DB=$(GRADE_BUILD)/6_detail_place.odb PATH_SPEF_DIR= PATH_CLOCK_TREE=0 \
	  PATH_DIR=$(GRADE_BUILD)/reports/paths_placed
grade-paths: grade-route
	$(GRADE_MAKE) $(GRADE_BUILD)/final/$(DESIGN).def path-classes
.PHONY: grade-paths-placed grade-paths

# clock tree, routing, repair on extracted wires and the final views
grade-route: grade-place
	$(GRADE_MAKE) route
grade-final: grade-route
	$(GRADE_MAKE) final
.PHONY: grade-route grade-final

# the bench on the grade's RTL at the grade's clock, as CI runs it; then with coverage and mutants
grade-bench: $(GRADE_SRC)/applied
	signoff run signoff/$(GRADE_NAME).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(GRADE)_bench
grade-function: $(GRADE_SRC)/applied
	signoff run signoff/$(GRADE_NAME).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/$(GRADE)_function
.PHONY: grade-bench grade-function

# CI: the grade's bench, its synthesis and placement, and its constraints and taps on the placed DEF
CI_STEPS += grade-bench grade-early

# equivalence of the routed netlist with the grade's RTL
grade-equiv: grade-final
	$(GRADE_MAKE) equiv
.PHONY: grade-equiv

# the project's own checks on the grade's layout
GRADE_CHECKS := clock-report route-check reset-sim scan-sim gated topmetal2 spares power quiet-sim views
grade-checks: grade-final
	@status=0; \
	for step in $(GRADE_CHECKS); do \
	  $(GRADE_MAKE) $$step || { echo "make grade-checks: $$step failed"; status=1; }; \
	done; \
	exit $$status
.PHONY: grade-checks

# the LEF abstract of the grade against 1.1's: every line equal but the pins' antenna figures, which follow the
# wiring inside and are listed
grade-lef: grade-final
	$(GRADE_MAKE) $(GRADE_BUILD)/views/$(DESIGN).lef
	$(MAKE) --no-print-directory $(BUILD)/views/$(DESIGN).lef
	@mkdir -p build/checks_$(GRADE)
	@if cmp -s $(BUILD)/views/$(DESIGN).lef $(GRADE_BUILD)/views/$(DESIGN).lef; then \
	  echo "grade-lef: the grade's LEF equals 1.1's byte for byte"; \
	else \
	  $(PYTHON) scripts/lef_compare.py $(BUILD)/views/$(DESIGN).lef $(GRADE_BUILD)/views/$(DESIGN).lef \
	    > build/checks_$(GRADE)/lef_compare.txt; status=$$?; tail -1 build/checks_$(GRADE)/lef_compare.txt; exit $$status; \
	fi
.PHONY: grade-lef

# the whole sign-off of the grade: layout, equivalence, own checks and views, then the sign-off command
grade-signoff: grade-final
	@status=0; \
	for step in grade-equiv grade-checks grade-lef grade-paths; do \
	  $(MAKE) --no-print-directory $$step || { echo "make grade-signoff: $$step failed"; status=1; }; \
	done; \
	signoff run signoff/$(GRADE_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(GRADE) || status=1; \
	exit $$status
.PHONY: grade-signoff
