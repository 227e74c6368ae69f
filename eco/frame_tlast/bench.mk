CROSS_DIR := build/eco_cross
CROSS_RUNS ?= framing config
CROSS_OLD_RTL ?= $(RTL_FILES)
CROSS_NEW_RTL ?= $(ECO_RTL_FILES)
CROSS_OLD_BENCH ?= model/nlm_model_pkg.sv tb/chebec_nlm_tb.sv
CROSS_NEW_BENCH ?= $(ECO_SRC)/model/nlm_model_pkg.sv $(ECO_SRC)/tb/chebec_nlm_tb.sv

# one bench run: $(call cross_sim,NAME,RTL,BENCH,RUN), logged as NAME.RUN.log
cross_log = $(CROSS_DIR)/$(1).$(2).log
cross_sim = $(SIM_RUN) +define+FUNCTIONAL -I$(dir $(firstword $(2))) $(2) $(SIM_MODELS) $(3) --top chebec_nlm_tb \
  +test=$(4) > $(call cross_log,$(1),$(4)) 2>&1

# the patched bench passes on the patched RTL
define cross_pass
	@for run in $(CROSS_RUNS); do \
	  $(call cross_sim,$(1),$(2),$(3),$$run); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(call cross_log,$(1),$$run) && \
	     ! grep -q "BENCH FAIL" $(call cross_log,$(1),$$run); then \
	    echo "$(1) $$run: passes"; \
	  else \
	    echo "$(1) $$run: fails, a pass was expected"; \
	    grep -m3 -E "BENCH FAIL|rror" $(call cross_log,$(1),$$run); \
	    echo "$(1) $$run" >> $(CROSS_DIR)/misses; \
	  fi; \
	done
endef

# each release's bench fails on the other release's RTL, on m_out_tlast
define cross_fail
	@for run in $(CROSS_RUNS); do \
	  $(call cross_sim,$(1),$(2),$(3),$$run); \
	  if grep -q "^BENCH FAIL.*m_out_tlast is" $(call cross_log,$(1),$$run); then \
	    echo "$(1) $$run: fails as expected"; \
	    grep -m3 "^BENCH FAIL" $(call cross_log,$(1),$$run); \
	  else \
	    echo "$(1) $$run: no m_out_tlast failure, a failure was expected"; \
	    grep -m3 -E "BENCH|rror" $(call cross_log,$(1),$$run); \
	    echo "$(1) $$run" >> $(CROSS_DIR)/misses; \
	  fi; \
	done
endef

eco-bench-cross: $(ECO_SRC)/applied
	@rm -rf $(CROSS_DIR)
	@mkdir -p $(CROSS_DIR)
	$(call cross_pass,patched_bench_patched_rtl,$(CROSS_NEW_RTL),$(CROSS_NEW_BENCH))
	$(call cross_fail,old_bench_patched_rtl,$(CROSS_NEW_RTL),$(CROSS_OLD_BENCH))
	$(call cross_fail,patched_bench_old_rtl,$(CROSS_OLD_RTL),$(CROSS_NEW_BENCH))
	@if [ -s $(CROSS_DIR)/misses ]; then \
	  echo "eco-bench-cross: $$(wc -l < $(CROSS_DIR)/misses) of $$((3 * $(words $(CROSS_RUNS)))) runs not as expected"; \
	  exit 1; \
	fi
	@echo "eco-bench-cross: $$((3 * $(words $(CROSS_RUNS)))) runs as expected"
.PHONY: eco-bench-cross
