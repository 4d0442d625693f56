# Back end of the bank: clock tree, routing, finishing and the routed views
#
# A level's own steps for a stage (flow/LEVEL_STAGE_*.tcl, called through flow/LEVEL_hooks.tcl) count among the
# inputs of that stage alone.

backend_common = flow/corners.tcl flow/$(1).tcl flow/$(1)_backend.tcl $(wildcard flow/$(1)_hooks.tcl) $(wildcard flow/$(1)_lib_*.tcl)
tree_inputs = $(backend_common) $(wildcard flow/$(1)_tree_*.tcl) flow/pins_$(1).tcl flow/tree.tcl constraints/$(1)_func.sdc $(sdc_library)
cts_inputs = $(backend_common) $(wildcard flow/$(1)_cts_*.tcl) flow/cts.tcl constraints/$(1)_func.sdc $(sdc_library)
groute_inputs = $(backend_common) $(wildcard flow/$(1)_groute_*.tcl) flow/groute.tcl constraints/$(1)_func.sdc $(sdc_library)
route_inputs = $(backend_common) $(wildcard flow/$(1)_route_*.tcl) flow/route.tcl
eco_inputs = $(backend_common) $(wildcard flow/$(1)_eco_*.tcl) $(eco_scripts_$(1)) constraints/$(1)_func.sdc $(sdc_library)
final_inputs = $(backend_common) flow/finish.tcl constraints/$(1)_func.sdc $(sdc_library)
gds_inputs = scripts/merge_gds.py
picture_inputs = scripts/layout_picture.py
views_inputs = $(backend_common) flow/views.tcl constraints/$(1)_func.sdc $(sdc_library)
# The bank's ECO runs flow/eco.tcl, the stage that made its signed-off layout (bank-eco-2), which repairs and routes
# in one session; the top's runs the repair and each routing try in sessions of their own (flow/eco_repair.tcl,
# flow/eco_route.tcl). The bank moves to the second form when its layout is next rebuilt.
eco_scripts_remap_bank := flow/eco.tcl
eco_scripts_brodick_rmc := flow/eco_repair.tcl flow/eco_route.tcl
tree_output := tree.odb
cts_output := cts.odb
groute_output := groute.odb
route_output := route.odb
eco_output := eco.odb
tree_after := scan
cts_after := tree
groute_after := cts
route_after := groute
eco_after := route
final_after := eco
gds_after := final
views_after := final
picture_after := final

$(foreach stage,tree cts groute route eco final gds views picture,$(eval $(call checksum_rule,remap_bank,$(stage))))
$(foreach stage,tree cts groute route eco,$(eval $(call openroad_rule,remap_bank,$(stage))))

# Finishing writes the layout, the netlist and one SPEF a corner
bank_final := $(addprefix build/remap_bank/,final.odb final.def final.v final_ss.spef final_tt.spef final_ff.spef)
$(bank_final) &: build/remap_bank/final.sum | build/remap_bank/eco.odb
	@echo "remap_bank final: openroad flow/finish.tcl, log in build/remap_bank/final.log"
	@rm -f $(bank_final)
	@LEVEL=remap_bank $(OPENROAD) flow/finish.tcl 2>&1 | tee build/remap_bank/final.log | awk '/^(finish|constraints):|ERROR|Error/' \
	  || { tail -n 20 build/remap_bank/final.log; exit 1; }

# Merge the cell layouts into the routed DEF.
# The kit ships no GDS for fakeram_256x64 and fakeregfile_128x64, so they stay empty cells.
platform_dir := /opt/orfs/flow/platforms/asap7
bank_lefs := $(platform_dir)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(platform_dir)/lef/fakeram_256x64.lef $(platform_dir)/lef/fakeregfile_128x64.lef
bank_cell_gds := $(foreach vt,R L SL,$(platform_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
build/remap_bank/final.gds: build/remap_bank/gds.sum | build/remap_bank/final.def
	@echo "remap_bank gds: klayout scripts/merge_gds.py, log in build/remap_bank/gds.log"
	@rm -f $@
	@klayout -zz -r scripts/merge_gds.py -rd def_file=build/remap_bank/final.def -rd top=remap_bank -rd out=$@ \
	  -rd lef_files="$(bank_lefs)" -rd gds_files="$(bank_cell_gds)" -rd allow_empty='^fake(ram|regfile)_' 2>&1 \
	  | tee build/remap_bank/gds.log | awk '/^gds:|ERROR/' || { tail -n 20 build/remap_bank/gds.log; exit 1; }
	@test -s $@

remap_bank-final: $(bank_final) build/remap_bank/final.gds
.PHONY: remap_bank-final

# Routed views for the top, one corner a session, in a folder of their own that the top reads as BANK_VIEWS.
# The top's placement stages read remap_bank.lib, the slow view.
bank_views := $(addprefix build/remap_bank/views/,remap_bank_ss.lib remap_bank_tt.lib remap_bank_ff.lib remap_bank.lef remap_bank.lib)
$(bank_views) &: build/remap_bank/views.sum | $(bank_final)
	@mkdir -p build/remap_bank/views
	@rm -f $(bank_views)
	@for corner in ss tt ff; do \
	  echo "remap_bank views: openroad flow/views.tcl at $$corner, log in build/remap_bank/views_$$corner.log"; \
	  CORNER=$$corner LEVEL=remap_bank $(OPENROAD) flow/views.tcl 2>&1 | tee build/remap_bank/views_$$corner.log \
	    | awk '/^(views|constraints):|ERROR|Error/' || { tail -n 20 build/remap_bank/views_$$corner.log; exit 1; }; \
	done
	@cp build/remap_bank/views/remap_bank_ss.lib build/remap_bank/views/remap_bank.lib

remap_bank-views: $(bank_views)
.PHONY: remap_bank-views

# Early views from the bank's clock stage, with placement parasitics, so that the top can start before the bank
# is routed. Point BANK_VIEWS at build/remap_bank/views_cts to use them.
early_views_inputs = $(views_inputs)
early_views_after := cts
$(eval $(call checksum_rule,remap_bank,early_views))
bank_early_views := $(addprefix build/remap_bank/views_cts/,remap_bank_ss.lib remap_bank_tt.lib remap_bank_ff.lib remap_bank.lef remap_bank.lib)
$(bank_early_views) &: build/remap_bank/early_views.sum | build/remap_bank/cts.odb
	@mkdir -p build/remap_bank/views_cts
	@rm -f $(bank_early_views)
	@for corner in ss tt ff; do \
	  echo "remap_bank early views: openroad flow/views.tcl at $$corner, log in build/remap_bank/views_cts_$$corner.log"; \
	  VIEWS_FROM=cts VIEWS_DIR=build/remap_bank/views_cts CORNER=$$corner LEVEL=remap_bank $(OPENROAD) flow/views.tcl 2>&1 \
	    | tee build/remap_bank/views_cts_$$corner.log | awk '/^(views|constraints):|ERROR|Error/' \
	    || { tail -n 20 build/remap_bank/views_cts_$$corner.log; exit 1; }; \
	done
	@cp build/remap_bank/views_cts/remap_bank_ss.lib build/remap_bank/views_cts/remap_bank.lib

remap_bank-early-views: $(bank_early_views)
.PHONY: remap_bank-early-views

# Picture of the routed bank
build/remap_bank/routed.png: build/remap_bank/picture.sum | build/remap_bank/final.def
	@echo "remap_bank picture: klayout scripts/layout_picture.py"
	@klayout -zz -r scripts/layout_picture.py -rd def_file=build/remap_bank/final.def -rd png=$@ | awk '/^picture:/'

remap_bank-picture: build/remap_bank/routed.png
.PHONY: remap_bank-picture

# Whole sign-off run of the bank in both modes
remap_bank-signoff: remap_bank-final remap_bank-views
	signoff run signoff/remap_bank.toml -j $(SIGNOFF_CORES)
.PHONY: remap_bank-signoff

# Back end of the top. The tree stage reads the bank's and the PLL's corner views beside the netlist, from
# BANK_PLACE_VIEWS; the ECO reads the routed bank's from BANK_VIEWS.
top_corner_views := $(BANK_PLACE_VIEWS)/remap_bank_ss.lib $(BANK_PLACE_VIEWS)/remap_bank_ff.lib views/rmc_pll_ss.lib views/rmc_pll_ff.lib
top_routed_views := $(BANK_VIEWS)/remap_bank_ss.lib $(BANK_VIEWS)/remap_bank_ff.lib $(BANK_VIEWS)/remap_bank.lef
$(eval $(call checksum_rule,brodick_rmc,tree,$(top_corner_views)))
$(foreach stage,cts groute route final,$(eval $(call checksum_rule,brodick_rmc,$(stage))))
$(eval $(call checksum_rule,brodick_rmc,eco,$(top_routed_views)))
$(foreach stage,tree cts groute route,$(eval $(call openroad_rule,brodick_rmc,$(stage))))

# The top's ECO: the repair in one session, then each routing try in a session of its own. The repair is a target of
# its own, so that routing that was stopped starts again from the saved repair. A try that stops on a pin without an
# access point (status 3) names the pin's net in eco_more_nets.txt for the next try; the list lasts until the next
# repair, so that a restarted routing takes the wires off the nets that earlier tries named.
ECO_TRIES := 8
build/brodick_rmc/eco_repair.odb: build/brodick_rmc/eco.sum | build/brodick_rmc/route.odb
	@echo "brodick_rmc eco: openroad flow/eco_repair.tcl, log in build/brodick_rmc/eco.log"
	@rm -f $@ build/brodick_rmc/eco.odb build/brodick_rmc/eco_touched.txt build/brodick_rmc/eco_more_nets.txt
	@LEVEL=brodick_rmc $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee build/brodick_rmc/eco.log | awk '/^(eco|constraints):|ERROR|Error/' \
	  || { tail -n 20 build/brodick_rmc/eco.log; exit 1; }
	@test -s $@ && test -f build/brodick_rmc/eco_touched.txt
build/brodick_rmc/eco.odb: build/brodick_rmc/eco_repair.odb
	@rm -f $@
	@for try in $$(seq 1 $(ECO_TRIES)); do \
	  echo "brodick_rmc eco: openroad flow/eco_route.tcl, try $$try, log in build/brodick_rmc/eco_route_$$try.log"; \
	  LEVEL=brodick_rmc $(OPENROAD) flow/eco_route.tcl > build/brodick_rmc/eco_route_$$try.log 2>&1; status=$$?; \
	  awk '/^eco:|ERROR|Error/' build/brodick_rmc/eco_route_$$try.log; \
	  if [ $$status -eq 0 ] && [ -s $@ ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -n 20 build/brodick_rmc/eco_route_$$try.log; echo "brodick_rmc eco: FAIL try $$try, status $$status"; exit 1; fi; \
	done; \
	echo "brodick_rmc eco: FAIL no try of $(ECO_TRIES) routed"; exit 1
brodick_rmc-eco-repair: build/brodick_rmc/eco_repair.odb
.PHONY: brodick_rmc-eco-repair
brodick_rmc-eco: build/brodick_rmc/eco.odb
.PHONY: brodick_rmc-eco

top_final := $(addprefix build/brodick_rmc/,final.odb final.def final.v final_ss.spef final_tt.spef final_ff.spef)
$(top_final) &: build/brodick_rmc/final.sum | build/brodick_rmc/eco.odb
	@echo "brodick_rmc final: openroad flow/finish.tcl, log in build/brodick_rmc/final.log"
	@rm -f $(top_final)
	@LEVEL=brodick_rmc $(OPENROAD) flow/finish.tcl 2>&1 | tee build/brodick_rmc/final.log | awk '/^(finish|constraints):|ERROR|Error/' \
	  || { tail -n 20 build/brodick_rmc/final.log; exit 1; }

brodick_rmc-final: $(top_final)
.PHONY: brodick_rmc-final

# Merge the cells and the routed bank into the top's DEF. The kit ships no layout for the staging and free-list SRAMs
# (fakeram_256x128, fakeram7_64x28), and the PLL is a black box, so they stay empty cells.
top_lefs := $(platform_dir)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(platform_dir)/lef/fakeram_256x128.lef $(platform_dir)/lef/fakeram7_64x28.lef $(BANK_VIEWS)/remap_bank.lef views/rmc_pll.lef
top_gds := $(bank_cell_gds) build/remap_bank/final.gds
$(eval $(call checksum_rule,brodick_rmc,gds,$(top_gds) $(BANK_VIEWS)/remap_bank.lef))
build/brodick_rmc/final.gds: build/brodick_rmc/gds.sum | build/brodick_rmc/final.def
	@echo "brodick_rmc gds: klayout scripts/merge_gds.py, log in build/brodick_rmc/gds.log"
	@rm -f $@
	@klayout -zz -r scripts/merge_gds.py -rd def_file=build/brodick_rmc/final.def -rd top=brodick_rmc -rd out=$@ \
	  -rd lef_files="$(top_lefs)" -rd gds_files="$(top_gds)" -rd allow_empty='^(fake(ram7?|regfile)_|rmc_pll$$)' 2>&1 \
	  | tee build/brodick_rmc/gds.log | awk '/^gds:|ERROR/' || { tail -n 20 build/brodick_rmc/gds.log; exit 1; }
	@test -s $@

brodick_rmc-gds: build/brodick_rmc/final.gds
.PHONY: brodick_rmc-gds

# Bump feed points for the top's IR-drop check, written from its grid into the sign-off configuration
brodick_rmc-sources: | build/brodick_rmc/pdn.odb
	POWER_LAYOUT=build/brodick_rmc/pdn.odb POWER_SOURCES=signoff/brodick_rmc.sources.toml \
	  openroad -threads 1 -no_init -no_splash -exit scripts/power_sources.tcl
.PHONY: brodick_rmc-sources

# Whole sign-off of both levels from the RTL: the bank to its routed views, the top on them, then the sign-off
# command at each level and the project's own checks. Every step runs, and the target fails at the end if any did.
signoff:
	@status=0; \
	for step in remap_bank-final remap_bank-views remap_bank-picture; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	signoff run signoff/remap_bank.toml -j $(SIGNOFF_CORES) || status=1; \
	for step in brodick_rmc-final brodick_rmc-gds flat-timing scan-sim-remap_bank scan-sim-brodick_rmc xstate-sim; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	$(MAKE) --no-print-directory check-remap_bank CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory check-brodick_rmc CHECK_STAGE=final || status=1; \
	signoff run signoff/brodick_rmc.toml -j $(SIGNOFF_CORES) || status=1; \
	exit $$status
.PHONY: signoff
