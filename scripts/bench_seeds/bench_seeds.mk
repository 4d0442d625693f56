# Bench runs over seeds and start states

BENCH_JOBS ?= 4
BENCH_TIMEOUT ?= 180
BENCH_TESTS ?=
BENCH_POINTS ?= 1:2 2:2 3:2 4:2 5:2 6:2 7:2 8:2 1:1

bench_cells := $(addprefix $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
bench_rtl := $(filter-out rtl/top/rmc_pll.sv,$(rtl_brodick_rmc))
bench_files := $(sort $(wildcard models/*.sv)) $(sort $(wildcard tb/*.sv)) model/rmc_ref_model.sv
bench_binary := build/bench_seeds/obj/Vbrodick_rmc_tb

.PHONY: bench-seeds bench-build

build/bench_seeds/build.sum: $(bench_cells) $(bench_rtl) $(bench_files) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "bench-seeds: sources changed"; fi

# Build the bench as the test plan gives it
$(bench_binary): build/bench_seeds/build.sum
	@echo "bench-seeds: verilator build, log in build/bench_seeds/build.log"
	@rm -f $@
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module brodick_rmc_tb -Irtl/common $(bench_cells) $(bench_rtl) $(bench_files) \
	  -Mdir $(@D) -j $(BENCH_JOBS) > build/bench_seeds/build.log 2>&1 \
	  || { tail -n 20 build/bench_seeds/build.log; echo "bench-seeds: FAIL build"; exit 1; }

bench-build: $(bench_binary)

# Run every run of tb/runs.txt at each SEED:RESET point of BENCH_POINTS.
# BENCH_TESTS names a subset of the runs, for example BENCH_TESTS=migration BENCH_POINTS=5:2.
bench-seeds: $(bench_binary)
	@BENCH_BIN=$(bench_binary) BENCH_DIR=build/bench_seeds BENCH_JOBS=$(BENCH_JOBS) BENCH_TIMEOUT=$(BENCH_TIMEOUT) \
	  BENCH_TESTS="$(BENCH_TESTS)" BENCH_POINTS="$(BENCH_POINTS)" scripts/bench_seeds/bench_seeds.sh

bench_bound_cases := $(basename $(notdir $(wildcard tests/cases/bench_*.sv)))
bench_patch_cases := $(basename $(notdir $(wildcard tests/cases/bench_*.patch)))
bench_cases := $(bench_bound_cases) $(bench_patch_cases)

.PHONY: bench-cases $(addprefix bench-case-,$(bench_cases))

# Build the bench with one bad case bound into it
$(foreach case,$(bench_bound_cases),build/bench_seeds/case_$(case)/obj/Vbrodick_rmc_tb): build/bench_seeds/case_%/obj/Vbrodick_rmc_tb: tests/cases/%.sv build/bench_seeds/build.sum
	@echo "bench-cases: verilator build with tests/cases/$*.sv, log in build/bench_seeds/case_$*/build.log"
	@mkdir -p build/bench_seeds/case_$*
	@rm -f $@
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module brodick_rmc_tb -Irtl/common $(bench_cells) $(bench_rtl) $(bench_files) tests/cases/$*.sv \
	  -Mdir $(@D) -j $(BENCH_JOBS) > build/bench_seeds/case_$*/build.log 2>&1 \
	  || { tail -n 20 build/bench_seeds/case_$*/build.log; echo "bench-cases: FAIL build of $*"; exit 1; }

# Build the bench on a copy of the RTL with one bad case's patch applied, as a mutant of the RTL would be
$(foreach case,$(bench_patch_cases),build/bench_seeds/case_$(case)/obj/Vbrodick_rmc_tb): build/bench_seeds/case_%/obj/Vbrodick_rmc_tb: tests/cases/%.patch build/bench_seeds/build.sum
	@echo "bench-cases: verilator build on the RTL with tests/cases/$*.patch, log in build/bench_seeds/case_$*/build.log"
	@rm -rf build/bench_seeds/case_$*
	@mkdir -p build/bench_seeds/case_$*/src
	@cp -r rtl build/bench_seeds/case_$*/src/
	@patch -d build/bench_seeds/case_$*/src -p1 --no-backup-if-mismatch < $< > build/bench_seeds/case_$*/patch.log 2>&1 \
	  || { cat build/bench_seeds/case_$*/patch.log; echo "bench-cases: FAIL tests/cases/$*.patch does not apply"; exit 1; }
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module brodick_rmc_tb -Ibuild/bench_seeds/case_$*/src/rtl/common $(bench_cells) \
	  $(addprefix build/bench_seeds/case_$*/src/,$(bench_rtl)) $(bench_files) \
	  -Mdir $(@D) -j $(BENCH_JOBS) > build/bench_seeds/case_$*/build.log 2>&1 \
	  || { tail -n 20 build/bench_seeds/case_$*/build.log; echo "bench-cases: FAIL build of $*"; exit 1; }

# Each bad case must make some run fail on a check of the bench, not by a crash or time-out
$(addprefix bench-case-,$(bench_cases)): bench-case-%: build/bench_seeds/case_%/obj/Vbrodick_rmc_tb
	@echo "bench-cases: tests/cases/$* at seed 1, random start"
	@if BENCH_BIN=$< BENCH_DIR=build/bench_seeds/case_$* BENCH_JOBS=$(BENCH_JOBS) BENCH_TIMEOUT=$(BENCH_TIMEOUT) \
	    BENCH_TESTS="$(BENCH_TESTS)" BENCH_POINTS=1:2 scripts/bench_seeds/bench_seeds.sh > build/bench_seeds/case_$*/runs.log 2>&1; then \
	  echo "bench-cases: tests/cases/$* passed but should fail"; exit 1; \
	elif ! awk '$$4 == "FAIL" && $$6 == "ERROR"' build/bench_seeds/case_$*/summary.txt | grep -q .; then \
	  tail -n 20 build/bench_seeds/case_$*/runs.log; echo "bench-cases: tests/cases/$* failed without a check failing"; exit 1; \
	else \
	  awk '$$4 == "FAIL"' build/bench_seeds/case_$*/summary.txt | sed 's/^/bench-cases: $*: /'; \
	fi

bench-cases: $(addprefix bench-case-,$(bench_cases))
	@echo "bench-cases: every bad case failed"
