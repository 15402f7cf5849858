SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTPARALLEL:

export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen
THREADS ?= 6
YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# each level's stages run at a fixed thread count, whatever THREADS says: the
# placer and the router repeat their results exactly only at the same count,
# and the layouts on record were built at these
ENGINE_THREADS := 6
CLUSTER_THREADS := 8
# the top's slew stage was built at 6, beside the rest of the top's build
SLEW_ECO_THREADS := 6
OPENROAD_mlse_engine := openroad -no_init -no_splash -exit -threads $(ENGINE_THREADS)
OPENROAD_mlse_cluster := openroad -no_init -no_splash -exit -threads $(CLUSTER_THREADS)

ENGINE := build/mlse_engine
CLUSTER := build/mlse_cluster
CHECK := build/flow

COMMON_RTL := rtl/mlse_reset_sync.sv rtl/mlse_clock_gate.sv
ENGINE_RTL := rtl/mlse_engine.sv rtl/mlse_window_control.sv rtl/mlse_window_ram.sv \
  rtl/mlse_slot_control.sv rtl/mlse_level_table.sv rtl/mlse_bmu.sv rtl/mlse_acs.sv \
  rtl/mlse_best_state.sv rtl/mlse_survivor_ram.sv rtl/mlse_traceback.sv \
  rtl/mlse_decision_ram.sv rtl/mlse_result_port.sv $(COMMON_RTL)
CLUSTER_RTL := rtl/mlse_cluster.sv rtl/mlse_feed.sv rtl/mlse_deskew.sv rtl/mlse_dealer.sv \
  rtl/mlse_spine.sv rtl/mlse_collector.sv rtl/mlse_fifo.sv rtl/mlse_ahb_regs.sv \
  rtl/mlse_update_send.sv rtl/mlse_update_receive.sv rtl/mlse_status_send.sv \
  rtl/mlse_status_receive.sv rtl/mlse_tap_control.sv rtl/mlse_sync.sv $(COMMON_RTL)

CORNERS := SS TT FF
ENGINE_VIEWS := $(ENGINE)/views/mlse_engine
ENGINE_VIEW_LIBS = $(foreach corner,$(CORNERS),$(ENGINE_VIEWS)_$(corner).lib)
FLOW_COMMON := flow/platform.tcl flow/load.tcl

.PHONY: engine-synth engine-floorplan engine-gpl engine-place engine-views \
  top-synth top-floorplan top-place check-floorplan check-floorplan-bad FORCE

engine-synth: $(ENGINE)/1_synth.v
engine-floorplan: $(ENGINE)/2_floorplan.odb
engine-gpl: $(ENGINE)/3_gpl.odb
engine-place: $(ENGINE)/3_place.odb
engine-views: $(foreach corner,$(CORNERS),$(ENGINE_VIEWS)_$(corner).lib) $(ENGINE_VIEWS).lef
top-synth: $(CLUSTER)/1_synth.v
top-floorplan: $(CLUSTER)/2_floorplan.odb
top-place: $(CLUSTER)/3_place.odb

# a stage's hash file changes only when the content of its inputs does, so the
# stage behind it is rerun on content and never on dates alone.
define hash
@mkdir -p $(@D)
@if [ -e $(@D)/.busy ] && [ -z "$(ALLOW_BUSY)" ]; then \
  echo "$(@D) is being rebuilt by another make; to build on its present results add -o $(@D)/views.hash"; exit 1; fi
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,LEVEL,LOG,COMMAND): the log goes to LEVEL/logs, its tail to the terminal on failure
define run
@mkdir -p $(1)/logs $(1)/reports
@echo "$(2): $(1)/logs/$(2).log"
@start=$$(date +%s); ( $(3) ) > $(1)/logs/$(2).log 2>&1 || { tail -n 30 $(1)/logs/$(2).log; exit 1; }; \
  echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(1)/reports/runtime.txt
endef

# engine
$(ENGINE)/synth.hash: $(ENGINE_RTL) flow/synth.tcl flow/platform.tcl flow/mlse_engine.tcl \
  flow/clock_gate_map.v flow/abc.script FORCE
	$(hash)

$(ENGINE)/1_synth.v: $(ENGINE)/synth.hash
	$(call run,$(ENGINE),1_synth,DESIGN=mlse_engine BUILD=$(ENGINE) RTL="$(ENGINE_RTL)" \
	  BLOCKS= BLOCK_LIBS= $(YOSYS) -c flow/synth.tcl)

$(ENGINE)/floorplan.hash: $(ENGINE)/1_synth.v flow/floorplan_engine.tcl flow/mlse_engine.tcl \
  constraints/mlse_engine.func.sdc $(FLOW_COMMON) FORCE
	$(hash)

$(ENGINE)/2_floorplan.odb: $(ENGINE)/floorplan.hash
	$(call run,$(ENGINE),2_floorplan,DESIGN=mlse_engine BUILD=$(ENGINE) \
	  $(OPENROAD_mlse_engine) flow/floorplan_engine.tcl)

$(ENGINE)/gpl.hash: $(ENGINE)/2_floorplan.odb flow/global_place.tcl flow/mlse_engine.tcl \
  constraints/mlse_engine.func.sdc $(FLOW_COMMON) FORCE
	$(hash)

$(ENGINE)/3_gpl.odb: $(ENGINE)/gpl.hash
	$(call run,$(ENGINE),3_gpl,DESIGN=mlse_engine BUILD=$(ENGINE) $(OPENROAD_mlse_engine) flow/global_place.tcl)

$(ENGINE)/place.hash: $(ENGINE)/3_gpl.odb flow/place.tcl flow/scan_chains.tcl flow/mlse_engine.tcl \
  constraints/mlse_engine.func.sdc $(FLOW_COMMON) FORCE
	$(hash)

$(ENGINE)/3_place.odb: $(ENGINE)/place.hash
	$(call run,$(ENGINE),3_place,DESIGN=mlse_engine BUILD=$(ENGINE) $(OPENROAD_mlse_engine) flow/place.tcl)

# the views come from the final layout, or from the placed one with
# VIEW_STAGE=3_place for a quick start of the top
VIEW_STAGE ?= 6_final
$(ENGINE)/views.hash: $(ENGINE)/$(VIEW_STAGE).odb flow/views.tcl constraints/mlse_engine.func.sdc \
  $(FLOW_COMMON) FORCE
	$(hash)

# one corner per session, so that no view takes another corner's clock-to-output
$(ENGINE_VIEWS)_%.lib: $(ENGINE)/views.hash
	$(call run,$(ENGINE),4_views_$*,DESIGN=mlse_engine BUILD=$(ENGINE) CORNER=$* VIEW_STAGE=$(VIEW_STAGE) \
	  $(OPENROAD_mlse_engine) flow/views.tcl)

$(ENGINE_VIEWS).lef: $(ENGINE_VIEWS)_SS.lib
	@test -s $@

# top
CLUSTER_BLOCKS := BLOCKS=mlse_engine BLOCK_VIEWS=$(ENGINE_VIEWS)

$(CLUSTER)/synth.hash: $(CLUSTER_RTL) $(ENGINE_VIEWS)_SS.lib flow/synth.tcl flow/platform.tcl \
  flow/mlse_cluster.tcl flow/clock_gate_map.v flow/abc.script FORCE
	$(hash)

$(CLUSTER)/1_synth.v: $(CLUSTER)/synth.hash
	$(call run,$(CLUSTER),1_synth,DESIGN=mlse_cluster BUILD=$(CLUSTER) RTL="$(CLUSTER_RTL)" \
	  $(CLUSTER_BLOCKS) BLOCK_LIBS=$(ENGINE_VIEWS)_SS.lib $(YOSYS) -c flow/synth.tcl)

$(CLUSTER)/floorplan.hash: $(CLUSTER)/1_synth.v flow/floorplan_cluster.tcl flow/mlse_cluster.tcl \
  constraints/mlse_cluster.func.sdc $(FLOW_COMMON) $(foreach corner,$(CORNERS),$(ENGINE_VIEWS)_$(corner).lib) \
  $(ENGINE_VIEWS).lef FORCE
	$(hash)

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/floorplan.hash
	$(call run,$(CLUSTER),2_floorplan,DESIGN=mlse_cluster BUILD=$(CLUSTER) $(CLUSTER_BLOCKS) \
	  $(OPENROAD_mlse_cluster) flow/floorplan_cluster.tcl)

$(CLUSTER)/gpl.hash: $(CLUSTER)/2_floorplan.odb flow/global_place.tcl flow/mlse_cluster.tcl \
  constraints/mlse_cluster.func.sdc $(FLOW_COMMON) $(ENGINE_VIEW_LIBS) FORCE
	$(hash)

$(CLUSTER)/3_gpl.odb: $(CLUSTER)/gpl.hash
	$(call run,$(CLUSTER),3_gpl,DESIGN=mlse_cluster BUILD=$(CLUSTER) $(CLUSTER_BLOCKS) \
	  $(OPENROAD_mlse_cluster) flow/global_place.tcl)

$(CLUSTER)/place.hash: $(CLUSTER)/3_gpl.odb flow/place.tcl flow/scan_chains.tcl flow/mlse_cluster.tcl \
  constraints/mlse_cluster.func.sdc $(FLOW_COMMON) $(ENGINE_VIEW_LIBS) FORCE
	$(hash)

$(CLUSTER)/3_place.odb: $(CLUSTER)/place.hash
	$(call run,$(CLUSTER),3_place,DESIGN=mlse_cluster BUILD=$(CLUSTER) $(CLUSTER_BLOCKS) \
	  $(OPENROAD_mlse_cluster) flow/place.tcl)

# floorplan and scan targets of the placed engine
check-floorplan: $(ENGINE)/3_place.odb
	$(call run,$(CHECK),check_floorplan,DESIGN=mlse_engine LAYOUT=$(ENGINE)/3_place.odb \
	  $(OPENROAD) flow/check_floorplan.tcl)
	@grep -E "^(PASS|FAIL)" $(CHECK)/logs/check_floorplan.log

# the same check on copies of the placed engine's DEF must fail, once with a
# survivor macro turned to R180 and once with one scan input left open
check-floorplan-bad: $(ENGINE)/3_place.odb
	@mkdir -p $(CHECK)/logs
	@awk '!done && / fakeram_256x64 / && /\) (N|FN) ;/ { sub(/\) (N|FN) ;/, ") S ;"); done = 1; print "turned:", $$2 > "/dev/stderr" } { print }' \
	  $(ENGINE)/3_place.def > $(CHECK)/turned_macro.def
	@if DESIGN=mlse_engine LAYOUT=$(CHECK)/turned_macro.def $(OPENROAD) flow/check_floorplan.tcl \
	  > $(CHECK)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a turned macro"; exit 1; fi
	@grep -E "^(FAIL|fault)" $(CHECK)/logs/check_floorplan_bad.log
	@grep -q "orientation" $(CHECK)/logs/check_floorplan_bad.log
	@echo "check_floorplan failed on the turned macro, as intended"
	@awk '!done && /^    - .* SI \) / { sub(/\( [^ ]+ SI \) /, ""); done = 1; print "opened:", $$2 > "/dev/stderr" } { print }' \
	  $(ENGINE)/3_place.def > $(CHECK)/broken_chain.def
	@if DESIGN=mlse_engine LAYOUT=$(CHECK)/broken_chain.def $(OPENROAD) flow/check_floorplan.tcl \
	  > $(CHECK)/logs/check_floorplan_chain.log 2>&1; then \
	  echo "check_floorplan passed a broken chain"; exit 1; fi
	@grep -E "^(FAIL|fault)" $(CHECK)/logs/check_floorplan_chain.log
	@grep -q "^FAIL scan: .*chain [0-9]* ends at" $(CHECK)/logs/check_floorplan_chain.log
	@echo "check_floorplan failed on the broken chain, as intended"

# the committed cases equal what the model writes now
.PHONY: check-cases cases
cases:
	python3 model/make_cases.py

check-cases:
	@rm -rf build/cases
	python3 model/make_cases.py --out build/cases > /dev/null
	diff -r tests/cases build/cases
	@echo "cases are current"

# back end: clock tree, routing, ECO, fill and stream-out, the same stages at
# both levels. $(call backend,LEVEL,DESIGN,VARIABLES,GDS,LEFS,INPUTS,BALANCE,FINISH)
# FINISH names a stage of the level's own after the ECO stage, whose database
# the finishing stage reads instead of the ECO stage's
define backend
$(1)/cts_tree.hash: $(1)/3_place.odb flow/clock_tree.tcl flow/$(2)_route.tcl constraints/$(2).func.sdc $(FLOW_COMMON) $(6) FORCE
	$$(hash)

$(1)/4_1_cts.odb: $(1)/cts_tree.hash
	$$(call run,$(1),4_1_cts,DESIGN=$(2) BUILD=$(1) $(3) $$(OPENROAD_$(2)) flow/clock_tree.tcl)
	$(if $(7),$$(call run,$(1),4_1_cts_balance,DESIGN=$(2) BUILD=$(1) $(3) $$(OPENROAD_$(2)) $(7)))

$(1)/cts.hash: $(1)/4_1_cts.odb flow/clock_repair.tcl flow/$(2)_route.tcl $(6) FORCE
	$$(hash)

$(1)/4_cts.odb: $(1)/cts.hash
	$$(call run,$(1),4_2_cts_repair,DESIGN=$(2) BUILD=$(1) $(3) $$(OPENROAD_$(2)) flow/clock_repair.tcl)

$(1)/grt.hash: $(1)/4_cts.odb flow/global_route.tcl flow/$(2)_route.tcl $(6) FORCE
	$$(hash)

$(1)/5_1_grt.odb: $(1)/grt.hash
	$$(call run,$(1),5_1_grt,DESIGN=$(2) BUILD=$(1) $(3) $$(OPENROAD_$(2)) flow/global_route.tcl)

$(1)/route.hash: $(1)/5_1_grt.odb flow/detail_route.tcl flow/$(2)_route.tcl $(6) FORCE
	$$(hash)

$(1)/5_2_route.odb: $(1)/route.hash
	$$(call run,$(1),5_2_route,DESIGN=$(2) BUILD=$(1) $(3) $$(OPENROAD_$(2)) flow/detail_route.tcl)

$(1)/eco.hash: $(1)/5_2_route.odb flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/clock_procs.tcl flow/$(2)_route.tcl $(6) FORCE
	$$(hash)

$(1)/5_3_eco.odb: $(1)/eco.hash
	$$(call run,$(1),5_3_eco,DESIGN=$(2) BUILD=$(1) $(3) $$(OPENROAD_$(2)) flow/eco.tcl)

$(1)/final.hash: $(1)/$(or $(8),5_3_eco).odb flow/finish.tcl flow/$(2)_route.tcl $(6) FORCE
	$$(hash)

$(1)/6_final.odb: $(1)/final.hash
	$$(call run,$(1),6_final,DESIGN=$(2) BUILD=$(1) FINISH_INPUT=$(or $(8),5_3_eco) $(3) $$(OPENROAD_$(2)) flow/finish.tcl)

# the stream-out reads the cells' LEFs relative to the DEF's folder
$(1)/6_final.gds: $(1)/6_final.odb $(4)
	@sed -e 's#<lef-files>.*</lef-files>#$$(foreach lef,$$(TECH_LEF) $(5),<lef-files>$$(shell realpath --relative-to=$(1) $$(lef))</lef-files>)#' \
	  $$(PLATFORM_DIR)/KLayout/asap7.lyt > $(1)/klayout.lyt
	$$(call run,$(1),6_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$$(CELL_GDS) $(4)" -rd seal_file= -rd out_file=$(1)/6_final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $$(FLOW_HOME)/util/def2stream.py)
endef

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS := $(foreach name,fakeregfile_128x64 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(name).lef)

$(eval $(call backend,$(ENGINE),mlse_engine,,,$(CELL_LEFS) $(SRAM_LEFS)))

.PHONY: engine-cts engine-grt engine-route engine-final
engine-cts: $(ENGINE)/4_cts.odb
engine-grt: $(ENGINE)/5_1_grt.odb
engine-route: $(ENGINE)/5_3_eco.odb
engine-final: $(ENGINE)/6_final.gds

CLUSTER_BACKEND_INPUTS := $(ENGINE_VIEW_LIBS) flow/clock_balance.tcl flow/clock_slew.tcl flow/clock_procs.tcl
$(eval $(call backend,$(CLUSTER),mlse_cluster,$(CLUSTER_BLOCKS),$(ENGINE)/6_final.gds,$(CELL_LEFS) $(SRAM_LEFS) $(ENGINE_VIEWS).lef,$(CLUSTER_BACKEND_INPUTS),flow/clock_balance.tcl,5_4_slew_eco))

# the top's slews as routed and extracted, after the ECO stage
$(CLUSTER)/slew_eco.hash: $(CLUSTER)/5_3_eco.odb flow/slew_eco.tcl flow/slew_hold.tcl flow/eco_route.tcl flow/extract.tcl \
  flow/mlse_cluster_route.tcl flow/mlse_cluster_slew.tcl $(CLUSTER_BACKEND_INPUTS) FORCE
	$(hash)

$(CLUSTER)/5_4_slew_eco.odb: $(CLUSTER)/slew_eco.hash
	$(call run,$(CLUSTER),5_4_slew_eco,DESIGN=mlse_cluster BUILD=$(CLUSTER) $(CLUSTER_BLOCKS) \
	  openroad -no_init -no_splash -exit -threads $(SLEW_ECO_THREADS) flow/slew_eco.tcl)

.PHONY: top-cts top-grt top-route top-slew-eco top-final
top-cts: $(CLUSTER)/4_cts.odb
top-grt: $(CLUSTER)/5_1_grt.odb
top-route: $(CLUSTER)/5_3_eco.odb
top-slew-eco: $(CLUSTER)/5_4_slew_eco.odb
top-final: $(CLUSTER)/6_final.gds

# the top's own views, for the chip, from its final layout
CLUSTER_VIEWS := $(CLUSTER)/views/mlse_cluster

$(CLUSTER)/views.hash: $(CLUSTER)/6_final.odb flow/views.tcl constraints/mlse_cluster.func.sdc \
  $(FLOW_COMMON) FORCE
	$(hash)

$(CLUSTER_VIEWS)_%.lib: $(CLUSTER)/views.hash
	$(call run,$(CLUSTER),7_views_$*,DESIGN=mlse_cluster BUILD=$(CLUSTER) CORNER=$* VIEW_STAGE=6_final \
	  $(CLUSTER_BLOCKS) $(OPENROAD_mlse_cluster) flow/views.tcl)

$(CLUSTER_VIEWS).lef: $(CLUSTER_VIEWS)_SS.lib
	@test -s $@

# hand-off views of both levels: GDS, LEF, Liberty and SPEF for each corner,
# netlist and stand-alone SDC of both modes, with the engine pin table, each
# view read back, and a manifest
HANDOFF := build/handoff
include flow/handoff.mk
.PHONY: handoff
handoff: $(ENGINE)/6_final.gds $(CLUSTER)/6_final.gds \
  $(foreach corner,$(CORNERS),$(ENGINE_VIEWS)_$(corner).lib $(CLUSTER_VIEWS)_$(corner).lib) \
  $(ENGINE_VIEWS).lef $(CLUSTER_VIEWS).lef $(HANDOFF_SDC)
	@rm -rf $(HANDOFF)
	@for level in $(ENGINE) $(CLUSTER); do \
	  design=$$(basename $$level); mkdir -p $(HANDOFF)/$$design; \
	  cp $$level/6_final.gds $(HANDOFF)/$$design/$$design.gds; \
	  cp $$level/6_final.v $(HANDOFF)/$$design/$$design.v; \
	  cp $$level/views/$$design.lef $$level/views/$${design}_*.lib $(HANDOFF)/$$design/; \
	done
	$(handoff_views)
	$(handoff_checks)
	$(handoff_manifest)
	@ls -l $(HANDOFF)/*

# the project's own tests and checks
include tb/tests.mk
include tb/probe.mk
include checks/checks.mk
include checks/netlist.mk

# the top's sign-off feeds each rail at its bumps, listed from the floorplan
.PHONY: bump-sources check-bump-sources
bump-sources: $(CLUSTER)/2_floorplan.odb
	LAYOUT=$< OUT=signoff/mlse_cluster.bumps.toml $(OPENROAD) flow/bump_sources.tcl

check-bump-sources: $(CLUSTER)/2_floorplan.odb
	@mkdir -p $(CHECK)
	@LAYOUT=$< OUT=$(CHECK)/mlse_cluster.bumps.toml $(OPENROAD) flow/bump_sources.tcl > $(CHECK)/bump_sources.log 2>&1
	diff signoff/mlse_cluster.bumps.toml $(CHECK)/mlse_cluster.bumps.toml
	@echo "bump sources are current"

# the whole sign-off: both levels from a clean checkout to GDS and views, the
# sign-off command on each level, then the project's own scripts. The engine's
# sign-off and own checks run beside the top's build, at 6 and 8 threads, and
# the checks over both levels' sign-off runs come last. The top's sign-off
# waits for the engine's, whose run empties its folder first: begun while the
# engine's ran, the top's levels group found no engine run. Every step runs, and
# the target fails if any of them did. A step's result line begins with
# "step", since the steps print PASS and FAIL lines of their own. It takes
# hours.
SIGNOFF_JOBS ?= 8
ENGINE_SIGNOFF_JOBS ?= 6
ENGINE_SIGNOFF_STEP := "signoff run signoff/mlse_engine.toml -j $(ENGINE_SIGNOFF_JOBS) --record"
ENGINE_STEPS := \
  "$(MAKE) -o $(ENGINE)/3_place.odb check-floorplan" \
  "$(MAKE) check-targets-engine" "$(MAKE) scan-shift-engine"
CLUSTER_STEPS := \
  "signoff run signoff/mlse_cluster.toml -j $(SIGNOFF_JOBS) --record" \
  "$(MAKE) -o $(CLUSTER)/2_floorplan.odb check-bump-sources" \
  "$(MAKE) check-targets-cluster" "$(MAKE) top-outline" "$(MAKE) scan-shift-cluster" \
  "$(MAKE) flat-timing" "$(MAKE) reset-x" "$(MAKE) reset-x-gates" "$(MAKE) order-limit"
BOTH_STEPS := \
  "$(MAKE) check-clock-ir" "$(MAKE) ir-maps" "$(MAKE) clock-drivers" "$(MAKE) virus-load"

define signoff_steps
for step in $(1); do \
  echo "== $$step"; start=$$(date +%s); \
  if bash -c "$$step"; then result=PASS; else result=FAIL; fi; \
  echo "step $$result $$step ($$(( $$(date +%s) - start )) s)"; \
done
endef

.PHONY: signoff
signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/*_steps.log build/signoff/engine_signoff.done
	$(MAKE) engine-final engine-views
	@set +e; \
	( $(call signoff_steps,$(ENGINE_SIGNOFF_STEP)); touch build/signoff/engine_signoff.done; \
	  $(call signoff_steps,$(ENGINE_STEPS)) ) > build/signoff/engine_steps.log 2>&1 & \
	engine_steps=$$!; \
	$(MAKE) handoff; built=$$?; \
	while [ ! -e build/signoff/engine_signoff.done ] && kill -0 $$engine_steps 2> /dev/null; do sleep 10; done; \
	if [ $$built -eq 0 ]; then \
	  ( $(call signoff_steps,$(CLUSTER_STEPS)) ) > build/signoff/cluster_steps.log 2>&1; \
	else echo "step FAIL make handoff" > build/signoff/cluster_steps.log; fi; \
	wait $$engine_steps; \
	if [ $$built -eq 0 ]; then ( $(call signoff_steps,$(BOTH_STEPS)) ) > build/signoff/both_steps.log 2>&1; fi; \
	cat build/signoff/*_steps.log > build/signoff/make_signoff.log; \
	grep -E "^step (PASS|FAIL) " build/signoff/make_signoff.log; \
	steps=$$(grep -cE "^step (PASS|FAIL) " build/signoff/make_signoff.log); \
	if [ $$steps -ne 17 ]; then echo "FAIL make signoff: $$steps of 17 steps reported"; exit 1; fi; \
	! grep -q "^step FAIL " build/signoff/make_signoff.log
