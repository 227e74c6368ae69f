# own benches of release 2.0, with hierarchical access, in the simulator: faults injected into the macros' model, the
# reset and scan benches with a monitor at every macro, and a whole frame of the largest size
BIST_RESET_TB := $(BIST)/tests/chebec_nlm_reset_tb.sv
BIST_SCAN_TB := $(BIST)/tests/chebec_nlm_scan_tb.sv
BIST_MONITOR := $(BIST)/tests/nlm_mbist_monitor.sv
BIST_FAULT_TB := $(BIST)/tests/chebec_nlm_mbist_tb.sv
BIST_FAULTS := none stuck0 stuck1 rise fall address coupling
BIST_FAULT_DIR := build/checks_$(BIST)/faults
BIST_FRAME_DIR := build/checks_$(BIST)/full_frame
BIST_RTL_SIM = $(SIM_RUN) +define+FUNCTIONAL -I$(BIST_SRC)/rtl $(BIST_RTL_FILES) $(SIM_MODELS) $(SIM_THREADS) $(CHECK_THREADS)

# each class of fault in every macro in turn, then no fault; a run passes on its PASS line, the monitor's and exit 0
bist-faults: $(BIST_SRC)/applied
	@rm -rf $(BIST_FAULT_DIR)
	@mkdir -p $(BIST_FAULT_DIR)
	@status=0; \
	for fault in $(BIST_FAULTS); do \
	  log=$(BIST_FAULT_DIR)/$$fault.log; \
	  $(BIST_RTL_SIM) $(BIST_MONITOR) $(BIST_FAULT_TB) --top chebec_nlm_mbist_tb +fault=$$fault > $$log 2>&1; run=$$?; \
	  if [ $$run -eq 0 ] && grep -q "^MBIST FAULTS PASS" $$log && grep -q "^MBIST MONITOR PASS" $$log; then \
	    grep "^MBIST FAULTS PASS" $$log; \
	  else \
	    echo "$$fault: fails, exit $$run"; grep -m5 -E "FAIL|rror" $$log; status=1; \
	  fi; \
	done; \
	exit $$status
.PHONY: bist-faults

# a 512x512 temporal frame after a self-test run, checked against the model; the sign-off runs keep to small frames
bist-full-frame: $(BIST_SRC)/applied
	@mkdir -p $(BIST_FRAME_DIR)
	@$(BIST_RTL_SIM) $(BIST_SRC)/model/nlm_model_pkg.sv $(BIST_SRC)/tb/chebec_nlm_tb.sv --top chebec_nlm_tb \
	  +test=full_frame > $(BIST_FRAME_DIR)/full_frame.log 2>&1; status=$$?; \
	  grep -E "^BENCH|frames checked" $(BIST_FRAME_DIR)/full_frame.log | head -12; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(BIST_FRAME_DIR)/full_frame.log && \
	  ! grep -q "BENCH FAIL" $(BIST_FRAME_DIR)/full_frame.log
.PHONY: bist-full-frame
