# Scan shift and reset simulations

scan_cases := $(basename $(notdir $(wildcard tests/cases/scan_*.tcl)))

.PHONY: scan-sim-remap_bank scan-sim-brodick_rmc scan-sim-cases $(addprefix scan-case-,$(scan_cases))

# Shift through every chain of the bank's scan database
scan-sim-remap_bank: build/remap_bank/scan.odb
	@LEVEL=remap_bank scripts/scan_shift/scan_shift.sh

# Shift through the top's chains and the banks' chains behind them.
# The databases are not rebuilt here, so a missing one fails the run.
scan-sim-brodick_rmc:
	@LEVEL=brodick_rmc scripts/scan_shift/scan_shift.sh

# Each bad case must make the trace or the shift fail on a chain
$(addprefix scan-case-,$(scan_cases)): scan-case-%: build/remap_bank/scan.odb
	@echo "scan-sim-cases: tests/cases/$*.tcl"
	@mkdir -p build/scan_sim
	@if LEVEL=remap_bank SCAN_CASE=tests/cases/$*.tcl SCAN_SIM_DIR=build/scan_sim/$* \
	    scripts/scan_shift/scan_shift.sh > build/scan_sim/$*.log 2>&1; then \
	  echo "scan-sim-cases: tests/cases/$*.tcl passed but should fail"; exit 1; \
	elif ! grep -q '^scan-sim: .*chain [0-9]* FAIL' build/scan_sim/$*.log; then \
	  tail -5 build/scan_sim/$*.log; echo "scan-sim-cases: tests/cases/$*.tcl failed without judging a chain"; exit 1; \
	else \
	  grep 'FAIL\|matches' build/scan_sim/$*.log | sed 's/^/scan-sim-cases: $*: /'; \
	fi

scan-sim-cases: $(addprefix scan-case-,$(scan_cases))
	@echo "scan-sim-cases: every bad case failed"

xstate_cases := $(basename $(notdir $(wildcard tests/cases/xstate_*.sv)))

.PHONY: xstate-sim xstate-cases $(addprefix xstate-case-,$(xstate_cases))

# Reset the RTL from unknown registers and check the control outputs
xstate-sim:
	@scripts/xstate/xstate.sh

# Each bad case must make the reset simulation report an unknown output or a stuck reset
$(addprefix xstate-case-,$(xstate_cases)): xstate-case-%:
	@echo "xstate-cases: tests/cases/$*.sv"
	@mkdir -p build/xstate
	@if XSTATE_DIR=build/xstate/$* XSTATE_CASE=tests/cases/$*.sv scripts/xstate/xstate.sh > build/xstate/$*.log 2>&1; then \
	  echo "xstate-cases: tests/cases/$*.sv passed but should fail"; exit 1; \
	elif ! grep -q '^xstate: FAIL .*\(unknown\|still in reset\)' build/xstate/$*.log; then \
	  tail -5 build/xstate/$*.log; echo "xstate-cases: tests/cases/$*.sv failed without reaching the check"; exit 1; \
	else \
	  grep '^xstate: FAIL' build/xstate/$*.log | sed 's/^/xstate-cases: $*: /'; \
	fi

xstate-cases: $(addprefix xstate-case-,$(xstate_cases))
	@echo "xstate-cases: every bad case failed"

# Prove from the kit's cell functions that a scan flop with scan enable high loads its scan input, the premise
# of the shift constraints' hold exception at scan flops' data inputs
scan_data_libs := $(wildcard /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib*)

.PHONY: scan-data-proof scan-data-proof-cases

scan-data-proof:
	@test -n "$(scan_data_libs)" || { echo "scan-data-proof: FAIL no sequential Liberty files of the kit"; exit 1; }
	@mkdir -p build
	@python3 scripts/scan_data_proof.py 'SDFH*' $(scan_data_libs) > build/scan_data_proof.log 2>&1; \
	  status=$$?; tail -n 1 build/scan_data_proof.log; exit $$status

# The bad case, a scan flop with its select swapped, must fail with a reason
scan-data-proof-cases:
	@mkdir -p build
	@if python3 scripts/scan_data_proof.py 'SDFH*' tests/cases/scan_data_proof_swapped.lib > build/scan_data_proof_case.log 2>&1; then \
	  echo "scan-data-proof-cases: tests/cases/scan_data_proof_swapped.lib passed but should fail"; exit 1; \
	elif ! grep -q '^scan-data-proof: FAIL 1 of 1 cells' build/scan_data_proof_case.log; then \
	  cat build/scan_data_proof_case.log; echo "scan-data-proof-cases: failed without judging the cell"; exit 1; \
	else \
	  echo "scan-data-proof-cases: the swapped scan flop failed"; \
	fi
