# metal-only change of release 1.2 on the routed 1.1 block: m_out_tlast on the last beat of each frame
# The 1.1 sources stay as they are. The change's patches are applied to a copy, and its layout is built from
# the 1.1 routed database in a folder of its own.
ECO := frame_tlast
ECO_DIR := eco/$(ECO)
ECO_BASE ?= $(BUILD)
ECO_BUILD ?= $(ECO_BASE)_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*.svh)) model/nlm_model_pkg.sv tb/chebec_nlm_tb.sv
ECO_RTL_FILES := $(ECO_SRC)/rtl/nlm_pkg.sv $(sort $(filter-out %/nlm_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))))
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
ECO_DB := $(ECO_BUILD)/11_$(ECO).odb

# the flow's own targets on the change's copy and layout, in a make of their own
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) ECO_BUILD=$(ECO_BUILD) \
  ROUTED_DB=$(ECO_DB) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES="$(wildcard $(ECO_SRC)/rtl/*.svh)" \
  RTL_INCLUDE=$(ECO_SRC)/rtl BENCH_FILES="$(ECO_SRC)/model/nlm_model_pkg.sv $(ECO_SRC)/tb/chebec_nlm_tb.sv" \
  CHECK_DIR=build/checks_$(ECO) QUIET_DIR=build/quiet_$(ECO) EQUIV_DIR=build/equiv_$(ECO)

# the patched copy of the RTL, the model and the bench
$(ECO_BASE)/sums/eco_source.sum: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@cat $(ECO_PATCHES) $(ECO_SOURCES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_SRC)/applied: $(ECO_BASE)/sums/eco_source.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@
eco-source: $(ECO_SRC)/applied
.PHONY: eco-source

# the bench of the change on its patched RTL, as CI runs it
eco-bench: $(ECO_SRC)/applied
	signoff run signoff/$(DESIGN)_$(ECO).toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(ECO)_bench
.PHONY: eco-bench
CI_STEPS += eco-bench eco-bench-cross eco-layout

# the bench, coverage and mutants of the change, on the patched copy
eco-function: $(ECO_SRC)/applied
	signoff run signoff/$(DESIGN)_$(ECO).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO)_function
.PHONY: eco-function

# the bench against the change: each bench on the other release's RTL must fail
include $(ECO_DIR)/bench.mk

# synthesis of the patched RTL with the flow's settings, the netlist that the change is judged against
eco-synth: $(ECO_SRC)/applied
	$(ECO_MAKE) synth
.PHONY: eco-synth

# the change on the routed 1.1 database: spares reconnected, touched nets routed again, no cell added or moved
$(ECO_BUILD)/sums/$(ECO).sum: $(ECO_BASE)/10_eco.odb flow/$(ECO).tcl $(ROUTE_CHECKS) $(ROUTE_COMMON) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_DB): $(ECO_BUILD)/sums/$(ECO).sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	DB_IN=$(ECO_BASE)/10_eco.odb DB_OUT=$@ SDC=constraints/func.sdc REPORTS=$(ECO_BUILD)/reports \
	  $(PNR_RUN) -log $(ECO_BUILD)/logs/$(ECO).log flow/$(ECO).tcl > /dev/null 2>&1 || (tail -30 $(ECO_BUILD)/logs/$(ECO).log; exit 1)
	@grep -E "^(fix|spare|reroute):" $(ECO_BUILD)/logs/$(ECO).log
	@cat $(ECO_BUILD)/reports/route_summary.txt
	@grep -qx "router markers 0" $(ECO_BUILD)/reports/route_summary.txt && \
	  grep -qx "wiring faults 0" $(ECO_BUILD)/reports/route_summary.txt || { echo "$(ECO): routing left faults"; exit 1; }
eco-layout: $(ECO_DB)
.PHONY: eco-layout

# final views of the change's layout, as the final stage writes them for 1.1
eco-final: $(ECO_DB) eco-synth
	$(ECO_MAKE) final
.PHONY: eco-final

# spares: the used ones count as the function's, and the free ones are held to the same rules as in 1.1
ECO_SPARE_DIR := build/checks_$(ECO)/spares
eco-spares: $(ECO_DB)
	@mkdir -p $(ECO_SPARE_DIR)
	@DB_IN=$(ECO_BASE)/10_eco.odb SPARE_GROUPS=$(ECO_BASE)/reports/spare_groups.txt \
	  POSITIONS_OUT=$(ECO_SPARE_DIR)/10_eco.positions $(CHECK_PNR_RUN) scripts/spare_cells.tcl > $(ECO_SPARE_DIR)/10_eco.log 2>&1; \
	  grep -q "^SPARE CELLS PASS" $(ECO_SPARE_DIR)/10_eco.log || { tail -12 $(ECO_SPARE_DIR)/10_eco.log; exit 1; }
	@DB_IN=$(ECO_DB) SPARE_GROUPS=$(ECO_BASE)/reports/spare_groups.txt SPARES_USED=$(ECO_BUILD)/reports/spares_used.txt \
	  POSITIONS_IN=$(ECO_SPARE_DIR)/10_eco.positions $(CHECK_PNR_RUN) scripts/spare_cells.tcl > $(ECO_SPARE_DIR)/$(ECO).log 2>&1; \
	  status=$$?; grep -vE "^(read|generated-by|\[INFO)" $(ECO_SPARE_DIR)/$(ECO).log; \
	  [ $$status -eq 0 ] && grep -q "^SPARE CELLS PASS" $(ECO_SPARE_DIR)/$(ECO).log
.PHONY: eco-spares

# equivalence of the change's routed netlist with the patched RTL
eco-equiv: eco-final
	EQUIV_LAYOUT=replace $(ECO_MAKE) equiv
.PHONY: eco-equiv

# the project's own checks on the change's layout
ECO_CHECKS := clock-report route-check reset-sim scan-sim gated topmetal2 power quiet-sim views
eco-checks: eco-final
	@status=0; \
	for step in $(ECO_CHECKS); do \
	  $(ECO_MAKE) $$step || { echo "make eco-checks: $$step failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-spares || { echo "make eco-checks: spares failed"; status=1; }; \
	exit $$status
.PHONY: eco-checks

# the whole sign-off of the change: its layout, equivalence, own checks and views, then the sign-off command
eco-signoff: eco-final
	@status=0; \
	for step in eco-equiv eco-checks eco-paths eco-bench-cross; do \
	  $(MAKE) --no-print-directory $$step || { echo "make eco-signoff: $$step failed"; status=1; }; \
	done; \
	signoff run signoff/$(DESIGN)_$(ECO).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(ECO) || status=1; \
	exit $$status
.PHONY: eco-signoff

# worst setup and hold into the changed register, before the change and after it, in each mode and corner
# Every path through the new cells ends at this pin, since the register's D is their only load. After the change
# none may fall below the release margins of 1.0.
ECO_ENDPOINT := u_sequencer.first_issue\[0\]$$_DFFE_PP_/D
ECO_PATH_DIR := build/checks_$(ECO)/paths
ECO_SETUP_MARGIN ?= 0.062
ECO_HOLD_MARGIN ?= 0.022
eco-paths: eco-final
	@rm -rf $(ECO_PATH_DIR)
	@mkdir -p $(ECO_PATH_DIR)
	@status=0; \
	for layout in $(ECO_BASE) $(ECO_BUILD); do \
	  label=$$( [ $$layout = $(ECO_BASE) ] && echo before || echo after ); \
	  jobs=""; \
	  for mode in func shift; do \
	    for corner in $(RC_CORNERS); do \
	      DEF=$$layout/final/$(DESIGN).def SPEF_DIR=$$layout/final MODE=$$mode CORNER=$$corner SDC=constraints/$$mode.sdc \
	        LABEL=$$label ENDPOINT='$(ECO_ENDPOINT)' OUT=$(ECO_PATH_DIR)/$${label}_$${mode}_$$corner.txt \
	        $(TIMING_RUN) scripts/eco_paths.tcl > $(ECO_PATH_DIR)/$${label}_$${mode}_$$corner.log 2>&1 & \
	      jobs="$$jobs $$!"; \
	    done; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	done; \
	cat $(ECO_PATH_DIR)/*.txt; [ $$status -eq 0 ] || exit 1; \
	cat $(ECO_PATH_DIR)/after_*.txt | awk -v setup=$(ECO_SETUP_MARGIN) -v hold=$(ECO_HOLD_MARGIN) \
	  '$$5 < setup || $$7 < hold { print "below the margins: " $$0; low++ } \
	   END { if (NR != 6) { print "expected 6 reports, read " NR; exit 1 } exit low > 0 }'
.PHONY: eco-paths

# picture of the nets that the change routed again, over the cells around them
eco-picture: eco-final
	@mkdir -p -m 700 $(BUILD)/view
	DEF=$(ECO_BUILD)/final/$(DESIGN).def NETS="$$(cat $(ECO_BUILD)/reports/rerouted_nets.txt)" \
	  PICTURE=$(ECO_BUILD)/reports/$(ECO)_nets.png $(VIEW_RUN) scripts/eco_picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/picture.log; exit 1)
.PHONY: eco-picture
