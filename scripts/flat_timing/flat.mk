# Flat timing across both levels

FLAT_TOP_NETLIST ?= build/brodick_rmc/final.v
FLAT_BANK_NETLIST ?= build/remap_bank/final.v
FLAT_TOP_SPEF_DIR ?= build/brodick_rmc
FLAT_BANK_SPEF_DIR ?= build/remap_bank
FLAT_SDC_DIR ?= constraints
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 3600
FLAT_DIR ?= build/flat_timing
flat_sessions := func_ss func_ff shift_ss shift_ff
flat_cases := $(basename $(notdir $(wildcard tests/cases/flat_timing_*.tcl)))

.PHONY: flat-timing flat-timing-cases $(addprefix flat-session-,$(flat_sessions)) $(addprefix flat-case-,$(flat_cases))

# Take a session's mode and corner from its name and its inputs from the variables above
flat_environment = MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/final_$(word 2,$(subst _, ,$(1))).spef \
  FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_DIR)/final_$(word 2,$(subst _, ,$(1))).spef \
  FLAT_SDC=$(FLAT_SDC_DIR)/brodick_rmc_$(word 1,$(subst _, ,$(1))).sdc

flat_command := timeout $(FLAT_TIMEOUT) sta -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing/flat_timing.tcl

# Run one mode and corner. A session never stops make here, so that the summary judges every one.
$(addprefix flat-session-,$(flat_sessions)): flat-session-%:
	@mkdir -p $(FLAT_DIR)
	@echo "flat-timing: $*, log in $(FLAT_DIR)/$*.log"
	@start=$$(date +%s); \
	$(call flat_environment,$*) FLAT_REPORT=$(FLAT_DIR)/$*.rpt $(flat_command) 2>&1 \
	  | tee $(FLAT_DIR)/$*.log | awk '/^flat: / {print "flat-timing: $*: " substr($$0, 7); fflush()}'; \
	echo $${PIPESTATUS[0]} > $(FLAT_DIR)/$*.rc; \
	echo $$(( $$(date +%s) - start )) > $(FLAT_DIR)/$*.time

# Run every session, then tabulate them and fail unless each ended in PASS
flat-timing: $(addprefix flat-session-,$(flat_sessions))
	@bash scripts/flat_timing/summary.sh $(FLAT_DIR) $(flat_sessions)

# Each bad case must end its session with a FAIL verdict that gives its own reason, not a crash or a pass
flat_case_reason_flat_timing_missing_spef := missing SPEF .*/unfinished/
flat_case_reason_flat_timing_unmatched_sdc := flat_timing_unmatched_sdc.sdc gave [1-9][0-9]* warnings
$(addprefix flat-case-,$(flat_cases)): flat-case-%:
	@mkdir -p $(FLAT_DIR)/cases
	@echo "flat-timing-cases: tests/cases/$*.tcl on shift_ss"
	@log=$(FLAT_DIR)/cases/$*.log; \
	if $(call flat_environment,shift_ss) FLAT_REPORT=$(FLAT_DIR)/cases/$*.rpt FLAT_CASE=tests/cases/$*.tcl \
	    $(flat_command) > $$log 2>&1; then \
	  echo "flat-timing-cases: $* passed but should fail"; exit 1; \
	elif ! tail -n 1 $$log | grep -q '^flat: FAIL [a-z0-9]'; then \
	  tail -n 5 $$log; echo "flat-timing-cases: $* stopped without a verdict"; exit 1; \
	elif ! tail -n 1 $$log | grep -q '^flat: FAIL .*$(flat_case_reason_$*)'; then \
	  tail -n 1 $$log; echo "flat-timing-cases: $* failed for another reason than '$(flat_case_reason_$*)'"; exit 1; \
	else \
	  tail -n 1 $$log | sed 's/^/flat-timing-cases: $*: /'; \
	fi

flat-timing-cases: $(addprefix flat-case-,$(flat_cases))
	@echo "flat-timing-cases: every bad case failed"
