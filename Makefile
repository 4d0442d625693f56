# Brodick-RMC implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

THREADS := 6
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
YOSYS := yosys

# RTL by level, packages first
packages_common := $(sort $(wildcard rtl/common/*_pkg.sv))
packages_bank := $(sort $(wildcard rtl/bank/*_pkg.sv))
packages_top := $(sort $(wildcard rtl/top/*_pkg.sv))
modules_common := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
modules_bank := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/bank/*.sv)))
modules_top := $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
rtl_remap_bank := $(packages_common) $(packages_bank) $(modules_common) $(modules_bank)
rtl_brodick_rmc := $(packages_common) $(packages_bank) $(packages_top) $(modules_common) $(modules_bank) $(modules_top)

# Stage inputs by level
sdc_library := /opt/signoff/sdc.tcl
synth_inputs = flow/synth.tcl flow/$(1).tcl $(rtl_$(1))
floorplan_inputs = flow/platform.tcl flow/floorplan.tcl flow/floorplan_$(1).tcl flow/pins_$(1).tcl flow/$(1).tcl constraints/$(1)_func.sdc $(sdc_library)
pdn_inputs = flow/platform.tcl flow/pdn.tcl flow/pdn_$(1).tcl $(wildcard flow/pdn_$(1)_*.tcl) flow/$(1).tcl
place_inputs = flow/platform.tcl flow/place.tcl flow/pins_$(1).tcl flow/$(1).tcl constraints/$(1)_func.sdc $(sdc_library)
scan_inputs = flow/platform.tcl flow/scan.tcl flow/scan_order.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(sdc_library)
shift_inputs = flow/platform.tcl flow/shift.tcl flow/$(1).tcl constraints/$(1)_shift.sdc $(sdc_library)
abstract_inputs = flow/platform.tcl flow/abstract.tcl flow/$(1).tcl constraints/$(1)_func.sdc $(sdc_library)

# Stage outputs and the stage before each
synth_output := synth.v
floorplan_output := floorplan.odb
pdn_output := pdn.odb
place_output := place.odb
scan_output := scan.odb
floorplan_after := synth
pdn_after := floorplan
place_after := pdn
scan_after := place
abstract_after := scan
shift_after := scan

.PHONY: FORCE help ci-flow check-cases check-cases-top
.DELETE_ON_ERROR:

help:
	@echo "targets: LEVEL-STAGE for LEVEL in remap_bank brodick_rmc and STAGE in synth floorplan pdn place scan"
	@echo "         remap_bank-shift, remap_bank-abstract, check-LEVEL, check-cases, ci-flow, clean-LEVEL"
	@echo "         handoff, handoff-check, handoff-check-cases, brodick_rmc-views, brodick_rmc-ports"

# A stage's checksum file changes only when the content of its inputs or of the stage before it changes.
# Stages depend on these files, never on the dates of their inputs.
define checksum_rule
build/$(1)/$(2).sum: $$(call $(2)_inputs,$(1)) $(if $($(2)_after),build/$(1)/$($(2)_after).sum) $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

# Run one OpenROAD stage with its log, showing the progress lines
define openroad_rule
build/$(1)/$(2).odb: build/$(1)/$(2).sum | $(if $($(2)_after),build/$(1)/$($($(2)_after)_output)) $(4)
	@echo "$(1) $(2): openroad flow/$(2).tcl, log in build/$(1)/$(2).log"
	@rm -f $$@
	@$$($(1)_$(2)_env) LEVEL=$(1) $(OPENROAD) flow/$(2).tcl 2>&1 | tee build/$(1)/$(2).log | awk '/^($(2)|constraints):|ERROR|Error/' \
	  || { tail -n 20 build/$(1)/$(2).log; exit 1; }
$(1)-$(2): build/$(1)/$(2).odb
.PHONY: $(1)-$(2)
endef

# Synthesis of one level
define synth_rule
build/$(1)/synth.v: build/$(1)/synth.sum
	@echo "$(1) synth: yosys flow/synth.tcl, log in build/$(1)/synth.log"
	@rm -f $$@
	@LEVEL=$(1) RTL_FILES="$(rtl_$(1))" $(YOSYS) -c flow/synth.tcl 2>&1 | tee build/$(1)/synth.log | awk '/^synth:|ERROR/' \
	  || { tail -n 20 build/$(1)/synth.log; exit 1; }
$(1)-synth: build/$(1)/synth.v
.PHONY: $(1)-synth
endef

# Remap bank
bank_abstract := build/remap_bank/remap_bank.lef build/remap_bank/remap_bank.lib
$(eval $(call checksum_rule,remap_bank,synth))
$(eval $(call synth_rule,remap_bank))
$(foreach stage,floorplan pdn place scan,$(eval $(call checksum_rule,remap_bank,$(stage))))
$(foreach stage,floorplan pdn place scan,$(eval $(call openroad_rule,remap_bank,$(stage))))
$(eval $(call checksum_rule,remap_bank,abstract))
$(eval $(call checksum_rule,remap_bank,shift))

build/remap_bank/shift.rpt: build/remap_bank/shift.sum | build/remap_bank/scan.odb
	@echo "remap_bank shift: openroad flow/shift.tcl, log in build/remap_bank/shift.log"
	@rm -f $@
	@LEVEL=remap_bank $(OPENROAD) flow/shift.tcl 2>&1 | tee build/remap_bank/shift.log | awk '/^(shift|constraints):|ERROR|Error/' \
	  || { tail -n 20 build/remap_bank/shift.log; exit 1; }
remap_bank-shift: build/remap_bank/shift.rpt
.PHONY: remap_bank-shift

$(bank_abstract) &: build/remap_bank/abstract.sum | build/remap_bank/scan.odb
	@echo "remap_bank abstract: openroad flow/abstract.tcl, log in build/remap_bank/abstract.log"
	@rm -f $(bank_abstract)
	@LEVEL=remap_bank $(OPENROAD) flow/abstract.tcl 2>&1 | tee build/remap_bank/abstract.log | awk '/^abstract:|ERROR|Error/' \
	  || { tail -n 20 build/remap_bank/abstract.log; exit 1; }
remap_bank-abstract: $(bank_abstract)
.PHONY: remap_bank-abstract

# Top, with the bank's views behind its floorplan.
# BANK_VIEWS names the folder that holds remap_bank.lef, remap_bank.lib and the corner views of the routed bank,
# which the top's ECO, finishing, GDS and sign-off read. BANK_PLACE_VIEWS names the views that the top's stages
# from floorplan to detailed routing read; they are the routed bank's by default. Point BANK_PLACE_VIEWS at the
# bank's clock-stage views (build/remap_bank/views_cts) to start the top before the bank is routed: the top's ECO
# then times against the routed views and repairs what they change.
BANK_VIEWS ?= build/remap_bank/views
BANK_PLACE_VIEWS ?= $(BANK_VIEWS)
export BANK_VIEWS
top_bank_views := $(BANK_PLACE_VIEWS)/remap_bank.lef $(BANK_PLACE_VIEWS)/remap_bank.lib
$(foreach stage,floorplan pdn place scan tree cts groute route,$(eval brodick_rmc_$(stage)_env := BANK_VIEWS=$(BANK_PLACE_VIEWS)))
$(eval $(call checksum_rule,brodick_rmc,synth))
$(eval $(call synth_rule,brodick_rmc))
$(eval $(call checksum_rule,brodick_rmc,floorplan,$(top_bank_views) views/rmc_pll.lef views/rmc_pll_ss.lib))
$(foreach stage,pdn place scan,$(eval $(call checksum_rule,brodick_rmc,$(stage))))
$(foreach stage,floorplan pdn place scan,$(eval $(call openroad_rule,brodick_rmc,$(stage))))

# Floorplan and scan targets on the latest placed database
CHECK_STAGE ?= place
check-%: build/%/$(CHECK_STAGE).odb
	@echo "$* check: scripts/check_floorplan.tcl on build/$*/$(CHECK_STAGE).odb"
	@LEVEL=$* CHECK_DB=build/$*/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee build/$*/check_floorplan.log | awk '/^check:/'

# Each bad case must make a check fail, not the script.
# Cases named floorplan_top_* apply to the top's database and run in check-cases-top.
define run_check_cases
	@for case in $(2); do \
	  echo "check-cases: $$case on $(3)"; \
	  log=build/$(1)/$$(basename $$case .tcl).log; \
	  if LEVEL=$(1) CHECK_DB=$(3) CHECK_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check-cases: $$case passed but should fail"; exit 1; \
	  elif ! grep -q '^check: FAIL [a-z]' $$log; then \
	    tail -n 5 $$log; echo "check-cases: $$case stopped before a check failed"; exit 1; \
	  else \
	    awk '/^check: FAIL [a-z]/' $$log; \
	  fi; \
	done
	@echo "check-cases: every bad case failed"
endef

check-cases: build/remap_bank/scan.odb
	$(call run_check_cases,remap_bank,$(filter-out tests/cases/floorplan_top_%,$(wildcard tests/cases/floorplan_*.tcl)),build/remap_bank/scan.odb)

# The scan order around synchronizers (flow/scan_order.tcl) on the cases tests/cases/stitch_*.tcl
stitch-order-cases:
	@tclsh scripts/stitch_order_test.tcl
.PHONY: stitch-order-cases

check-cases-top: build/brodick_rmc/$(CHECK_STAGE).odb
	$(call run_check_cases,brodick_rmc,$(wildcard tests/cases/floorplan_top_*.tcl),build/brodick_rmc/$(CHECK_STAGE).odb)

# Continuous integration: the bank through placement and scan, and its floorplan and scan checks
ci-flow: remap_bank-scan
	@$(MAKE) --no-print-directory check-remap_bank CHECK_STAGE=scan

clean-%:
	rm -rf build/$*

-include model/model.mk

# Sign-off checks that continuous integration runs
SIGNOFF_CORES := 6

ci-function:
	signoff run signoff/brodick_rmc.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function
	signoff run signoff/remap_bank.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/ci_bank_design

ci-coverage:
	signoff run signoff/brodick_rmc.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_coverage

ci-early: build/remap_bank/scan.odb build/brodick_rmc/synth.v
	signoff run signoff/remap_bank.toml --early build/remap_bank/scan.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_bank_early
	signoff run signoff/brodick_rmc.toml --early build/brodick_rmc/synth.v -j $(SIGNOFF_CORES) --out build/signoff/ci_top_early

# Run the sign-off checks beside the flow, each with its own log
ci:
	$(MAKE) -j 4 --output-sync=target ci-function ci-coverage ci-layout ci-seeds
	@echo "ci: done"

ci-layout: ci-flow check-cases stitch-order-cases ci-early scan-sim-remap_bank scan-sim-cases xstate-sim xstate-cases scan-data-proof scan-data-proof-cases

# Every bench run at seeds 1 to 8 from a random start and seed 1 from all ones, and the bench's bad cases
ci-seeds:
	$(MAKE) --no-print-directory bench-seeds BENCH_JOBS=3
	$(MAKE) -j 2 --output-sync=target --no-print-directory bench-cases BENCH_JOBS=3

.PHONY: ci ci-function ci-coverage ci-layout ci-early ci-seeds

# Back end of both levels, the scan and reset simulations and the hand-off
-include flow/backend.mk
-include scripts/sim.mk
-include scripts/handoff.mk
-include scripts/bench_seeds/bench_seeds.mk
-include scripts/flat_timing/flat.mk
