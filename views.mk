include tools/views.mk

# hand-off views
VIEWS := $(BUILD)/views
VIEW_CHECK := $(BUILD)/views_check
PYTHON ?= python3

# timing corners, each with the libraries of its own
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIB) $(SRAM_SLOW_LIB)
VIEW_LIBS_typ_1p20V_25C = $(TYP_LIB) $(SRAM_TYP_LIB)
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIB) $(SRAM_FAST_LIB)
# The kit characterizes the SRAM's fast view at -55 C, and the block's fast view states the cells' -40 C.
VIEW_CONDITIONS := slow_1p08V_125C:1.08:125 typ_1p20V_25C:1.2:25 fast_1p32V_m40C:1.32:-40

# The final stage writes one SPEF for each RC corner beside the DEF.
VIEW_SPEF_DIR ?= $(FINAL)
# the top module whose ports the views must have; a revision with other ports names its own
VIEW_RTL ?= rtl/$(DESIGN).sv

VIEW_LEF := $(VIEWS)/$(DESIGN).lef
VIEW_LVS_NETLIST := $(VIEWS)/$(DESIGN)_lvs.v
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN).$(corner).spef)
VIEW_SDC := $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
VIEW_PINS := $(VIEWS)/$(DESIGN)_pins.csv $(VIEWS)/$(DESIGN)_pins.rst
VIEW_FILES := $(VIEW_LEF) $(VIEW_LVS_NETLIST) $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_PINS) \
  $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).gds
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/block_$(corner).csv $(VIEW_CHECK)/view_$(corner).csv)

# abstract and the netlist for the chip's LVS
$(VIEW_LEF) $(VIEW_LVS_NETLIST) &: $(ROUTED_DB) flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	DB_IN=$(ROUTED_DB) VIEWS=$(VIEWS) \
	  $(PNR_RUN) -log $(LOGS)/views.log flow/views.tcl > /dev/null 2>&1 || (tail -20 $(LOGS)/views.log; exit 1)
	@grep "^abstract" $(LOGS)/views.log

# copies of the final views and the constraints as signed off
$(VIEWS)/$(DESIGN).v: $(FINAL_DEF)
	@mkdir -p $(VIEWS)
	cp $(FINAL)/$(DESIGN).v $@
$(VIEWS)/$(DESIGN).gds: $(FINAL_DEF)
	@mkdir -p $(VIEWS)
	cp $(FINAL)/$(DESIGN).gds $@
$(FINAL)/$(DESIGN).%.spef: $(FINAL_DEF) ;
$(VIEWS)/$(DESIGN).%.spef: $(VIEW_SPEF_DIR)/$(DESIGN).%.spef
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN)_func.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(VIEWS)
	cp $< $@

# pin order from the final DEF
$(VIEW_PINS) &: $(FINAL_DEF) scripts/pin_table.py
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_table.py --def $(FINAL_DEF) --design $(DESIGN) --csv $(VIEWS)/$(DESIGN)_pins.csv --rst $(VIEWS)/$(DESIGN)_pins.rst

# timing views, one session for each corner
# The views' SDC drops set_driving_cell, because the model would count that slow-corner driver into the arcs of
# every corner, and bounds on the block's own pins inside it, which the abstract does not have.
$(VIEWS)/func_views.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS)
	grep -v -e "^set_driving_cell" -e "get_pins" $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(ROUTED_DB) $(VIEWS)/$(DESIGN).%.spef $(VIEWS)/func_views.sdc flow/timing_view.tcl
	@mkdir -p $(LOGS)
	CORNER=$* CORNER_LIBS="$(VIEW_LIBS_$*)" DB_IN=$(ROUTED_DB) SDC=$(VIEWS)/func_views.sdc \
	  SPEF=$(VIEWS)/$(DESIGN).$*.spef LIB_OUT=$@ \
	  $(PNR_RUN) -log $(LOGS)/timing_view_$*.log flow/timing_view.tcl > /dev/null 2>&1 || (tail -20 $(LOGS)/timing_view_$*.log; exit 1)

# port timing of the routed block and of each view in a wrapper, on the same SDC
$(VIEW_CHECK)/$(DESIGN)_wrapper.v: $(VIEW_RTL) scripts/check_views.py
	@mkdir -p $(VIEW_CHECK)
	$(PYTHON) scripts/check_views.py --top $(DESIGN) --rtl $(VIEW_RTL) --wrapper-out $@

$(VIEW_CHECK)/block_%.csv: $(ROUTED_DB) $(VIEWS)/$(DESIGN).%.spef $(VIEWS)/func_views.sdc scripts/port_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	TIMING_SOURCE=block CORNER_LIBS="$(VIEW_LIBS_$*)" DB_IN=$(ROUTED_DB) SDC=$(VIEWS)/func_views.sdc \
	  SPEF=$(VIEWS)/$(DESIGN).$*.spef OUT=$@ \
	  $(PNR_RUN) -log $(VIEW_CHECK)/block_$*.log scripts/port_timing.tcl > /dev/null 2>&1 || (tail -20 $(VIEW_CHECK)/block_$*.log; exit 1)

# The router reads the abstract beside the kit's technology LEF, and the timer links the view in the wrapper.
$(VIEW_CHECK)/view_%.csv: $(VIEWS)/$(DESIGN)_%.lib $(VIEW_LEF) $(VIEW_CHECK)/$(DESIGN)_wrapper.v $(VIEWS)/func_views.sdc \
  scripts/port_timing.tcl
	@mkdir -p $(VIEW_CHECK)
	TIMING_SOURCE=view VIEW_LEF=$(VIEW_LEF) VIEW_LIB=$< WRAPPER=$(VIEW_CHECK)/$(DESIGN)_wrapper.v SDC=$(VIEWS)/func_views.sdc \
	  OUT=$@.new $(PNR_RUN) -log $(VIEW_CHECK)/view_$*.log scripts/port_timing.tcl > /dev/null 2>&1 \
	  || (tail -20 $(VIEW_CHECK)/view_$*.log; exit 1)
	@grep -E "^\[(ERROR|WARNING)" $(VIEW_CHECK)/view_$*.log || true
	@! grep -E "^\[(ERROR|WARNING)" $(VIEW_CHECK)/view_$*.log | grep -vF $(addprefix -e ,$(VIEW_READ_WARNINGS)) \
	  || (echo "view $*: the LEF or the Liberty read with a fault"; exit 1)
	@mv $@.new $@

# the views against the layout, the RTL and the routed block's timing
# A port's slack from a view may differ from the block's by 10 ps, which covers the linear interpolation of the
# view's tables between their load points. rst_n is held by a maximum delay without clock latency, which no
# Liberty check can express, so its slack is printed but not compared.
VIEW_TOLERANCE := 0.010
VIEW_NOT_COMPARED := rst_n
VIEW_PHYSICAL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_antennanp
views: $(VIEW_FILES) $(VIEW_TIMING)
	@mkdir -p $(VIEW_CHECK)
	$(PYTHON) scripts/check_views.py --top $(DESIGN) --rtl $(VIEW_RTL) --def $(FINAL_DEF) \
	  --lef $(VIEW_LEF) --cell-lef $(CELL_LEF) --sram-lef $(SRAM_LEF) --west-pins flow/west_pins.txt \
	  --pin-table $(VIEWS)/$(DESIGN)_pins.csv --netlist $(VIEWS)/$(DESIGN).v --lvs-netlist $(VIEW_LVS_NETLIST) \
	  --physical-cells $(VIEW_PHYSICAL_CELLS) --gds $(VIEWS)/$(DESIGN).gds \
	  --corners $(VIEW_CORNERS) --corner-conditions $(VIEW_CONDITIONS) --liberty $(VIEW_LIBERTY) \
	  --block-timing $(addprefix $(VIEW_CHECK)/block_,$(addsuffix .csv,$(VIEW_CORNERS))) \
	  --view-timing $(addprefix $(VIEW_CHECK)/view_,$(addsuffix .csv,$(VIEW_CORNERS))) \
	  --tolerance $(VIEW_TOLERANCE) --not-compared $(VIEW_NOT_COMPARED) --spef $(VIEW_SPEF) \
	  --sdc $(VIEW_SDC) --sdc-source $(FUNC_SDC) $(SHIFT_SDC) > $(VIEW_CHECK)/check.log 2>&1; \
	  status=$$?; cat $(VIEW_CHECK)/check.log; exit $$status
.PHONY: views
