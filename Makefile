SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SUFFIXES:
.DEFAULT_GOAL := handoff

FLOW_HOME ?= /opt/orfs/flow
BUILD := build

# threads of each OpenROAD run
# Two levels built side by side share the budget of 8, so each then gets NUM_CORES=4.
NUM_CORES ?= 8

# sources of each level
common_rtl := rtl/pcc_pkg.sv $(sort $(wildcard rtl/common/*.sv))
pcc_engine_rtl := $(common_rtl) $(sort $(wildcard rtl/engine/*.sv))
pcc_bank_rtl := $(pcc_engine_rtl) $(sort $(wildcard rtl/bank/*.sv))
pcc_engine_flow := flow/engine
pcc_bank_flow := flow/bank
pcc_engine_sdc := flow/sdc/pcc_engine.sdc
pcc_bank_sdc := flow/sdc/pcc_bank.sdc

# run-time copy of the kit with the derates, limits, tracks and clock rule
kit := $(BUILD)/kit/ihp-sg13g2
kit_files := $(sort $(wildcard flow/kit/*))

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
eco_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$($(1)_flow)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) PLATFORM_DIR=$(CURDIR)/$(kit) NUM_CORES=$(NUM_CORES) \
  ENGINE_VIEW_VARIANT=$(engine_view_variant)

# hook scripts named in a stage's settings file
hooks = $(patsubst %,flow/scripts/%,$(shell sed -n 's|.*$$(hook_dir)/\([A-Za-z0-9_]*\.tcl\).*|\1|p' $(1)))

# content stamps
# A stage's .sum holds the hashes of its inputs and is rewritten only when one of them changes, so a stage is
# redone when the content of an input changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(kit)/inputs.sha256: $(kit_files) FORCE
	flow/kit/restrict_kit.sh $(BUILD)/kit

define level_rules
$(1)_synth_inputs := $$($(1)_rtl) $$($(1)_sdc) $$($(1)_flow)/config.mk \
  $$(call hooks,$$($(1)_flow)/config.mk) $(kit)/inputs.sha256
$(1)_floorplan_inputs := $$($(1)_flow)/config.mk $$($(1)_flow)/floorplan.mk \
  $$(call hooks,$$($(1)_flow)/floorplan.mk) $(kit)/inputs.sha256 $$($(1)_macro_views)
$(1)_place_inputs := $$($(1)_flow)/config.mk $$($(1)_flow)/place.mk \
  $$(call hooks,$$($(1)_flow)/place.mk) $(kit)/inputs.sha256 $$($(1)_macro_views)

$(BUILD)/$(1)/synth.sum: $$($(1)_synth_inputs) FORCE
	$$(call stamp,$$($(1)_synth_inputs))

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.sum
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys
	touch $$@

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.done $$($(1)_floorplan_inputs) FORCE
	$$(call stamp,$$(call results,$(1))/1_2_yosys.v $$(call results,$(1))/1_2_yosys.sdc $$($(1)_floorplan_inputs))

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.sum
	$$(call orfs,$(1)) do-1_synth do-floorplan
	touch $$@

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/floorplan.done $$($(1)_place_inputs) FORCE
	$$(call stamp,$$(call results,$(1))/2_floorplan.odb $$(call results,$(1))/2_floorplan.sdc $$($(1)_place_inputs))

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.sum
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $$@

$(BUILD)/$(1)/detail.sum: $(BUILD)/$(1)/place.done FORCE
	$$(call stamp,$$(call results,$(1))/3_3_place_gp.odb $$($(1)_place_inputs))

$(BUILD)/$(1)/detail.done: $(BUILD)/$(1)/detail.sum
	$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-detail $(1)-clean
$(1)-synth: $(BUILD)/$(1)/synth.done
$(1)-floorplan: $(BUILD)/$(1)/floorplan.done
$(1)-place: $(BUILD)/$(1)/place.done
$(1)-detail: $(BUILD)/$(1)/detail.done
$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef

# views of the partition for the top, each timing view in a session of its own
# The typical view serves sign-off's power and clock-slew checks at the top. They come from the routed
# partition, or from the placed one with ENGINE_VIEW_SOURCE=3_place, which is enough for the top's synthesis.
ENGINE_VIEW_SOURCE ?= 6_final

# the routed variant that is signed off and handed on: base, or eco after the ECO stage
FINAL_VARIANT ?= base
final_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(FINAL_VARIANT)
final_done = $(BUILD)/$(1)/$(if $(filter eco,$(FINAL_VARIANT)),eco,final).done
engine_view_stage := $(if $(filter 3_place,$(ENGINE_VIEW_SOURCE)),detail,$(if $(filter eco,$(FINAL_VARIANT)),eco,final))
engine_view_variant := $(if $(filter 3_place,$(ENGINE_VIEW_SOURCE)),base,$(FINAL_VARIANT))
engine_view_dir := $(BUILD)/pcc_engine/results/ihp-sg13g2/pcc_engine/$(engine_view_variant)
engine_views := $(engine_view_dir)/pcc_engine.lef $(engine_view_dir)/pcc_engine_slow.lib \
  $(engine_view_dir)/pcc_engine_fast.lib $(engine_view_dir)/pcc_engine_typ.lib
pcc_bank_macro_views := $(engine_views)
write_view = TIMING_VIEWS=1 VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) $(call orfs,pcc_engine) FLOW_VARIANT=$(engine_view_variant) \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) CORNERS=$(1)

$(BUILD)/pcc_engine/views.sum: $(BUILD)/pcc_engine/$(engine_view_stage).done FORCE
	@mkdir -p $(@D)
	@echo $(ENGINE_VIEW_SOURCE) > $@.source
	$(call stamp,$(engine_view_dir)/$(ENGINE_VIEW_SOURCE).odb flow/scripts/write_views.tcl $@.source)

$(engine_views) &: $(BUILD)/pcc_engine/views.sum
	$(call write_view,slow)
	$(call write_view,fast)
	$(call write_view,typ)

$(foreach level,pcc_engine pcc_bank,$(eval $(call level_rules,$(level))))

.PHONY: pcc_engine-abstract
pcc_engine-abstract: $(engine_views)

# checks and reports on a placed level
# check_flow reads the project's SDC afresh on the database and fails on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply. check_floorplan holds the database to the
# floorplan and scan targets.
define placed_rules
.PHONY: $(1)-check $(1)-report $(1)-picture
$(1)-check: $(BUILD)/$(1)/detail.done
	CHECK_STAGE=$(2) $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow
	CHECK_LEVEL=$(1) CHECK_ODB=$$(call results,$(1))/$(2).odb \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl | tee $(BUILD)/$(1)/check_floorplan.log

$(1)-report: $(BUILD)/$(1)/detail.done
	CHECK_STAGE=$(2) $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed CORNERS=slow

$(1)-picture: $(BUILD)/$(1)/detail.done
	CHECK_STAGE=$(2) DEF_FILE=$(CURDIR)/$(BUILD)/$(1)/$(2).def \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def
	klayout -zz -r flow/scripts/layout_picture.py -rd def_file=$(CURDIR)/$(BUILD)/$(1)/$(2).def \
	  -rd lefs="$$(shell $$(call orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	  -rd layer_properties=$(CURDIR)/$(kit)/sg13g2.lyp -rd layer_map=$(CURDIR)/$(kit)/sg13g2.map \
	  -rd picture=runs/$(1)_place.png
endef

$(eval $(call placed_rules,pcc_engine,3_place))
$(eval $(call placed_rules,pcc_bank,3_place))

# The top's clock trunk is held with dont_touch, which global_connect skips. The top's GDS takes the routed
# partition's.
pcc_bank_final_hook := flow/scripts/connect_held.tcl
pcc_bank_final_inputs = $(engine_view_dir)/6_final.gds

# clock tree and global route of the partition
# Each stage reads its own settings file, which includes the ones before it.
orfs_stage = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$($(1)_flow)/$(2).mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) PLATFORM_DIR=$(CURDIR)/$(kit) NUM_CORES=$(NUM_CORES) \
  ENGINE_VIEW_VARIANT=$(engine_view_variant)

define routed_rules
$(1)_cts_inputs := $$($(1)_flow)/config.mk $$($(1)_flow)/cts.mk $$(call hooks,$$($(1)_flow)/cts.mk) \
  $$($(1)_sdc) $(kit)/inputs.sha256 flow/scripts/tree_stage.tcl
$(1)_groute_inputs := $$($(1)_cts_inputs) $$($(1)_flow)/route.mk $$(call hooks,$$($(1)_flow)/route.mk)

$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/detail.done FORCE
	$$(call stamp,$$(call results,$(1))/3_place.odb $$(call results,$(1))/3_place.sdc $$($(1)_cts_inputs))

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.sum
	$$(call orfs_stage,$(1),cts) do-4_1_cts
	$$(call orfs_stage,$(1),cts) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tree_stage.tcl RUN_LOG_NAME_STEM=4_2_tree_repair
	touch $$@

$(BUILD)/$(1)/groute.sum: $(BUILD)/$(1)/cts.done FORCE
	$$(call stamp,$$(call results,$(1))/4_cts.odb $$(call results,$(1))/4_cts.sdc $$($(1)_groute_inputs))

$(BUILD)/$(1)/groute.done: $(BUILD)/$(1)/groute.sum
	$$(call orfs_stage,$(1),route) do-5_1_grt
	touch $$@

# detailed route with antenna repair, fill cells
$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/groute.done FORCE
	$$(call stamp,$$(call results,$(1))/5_1_grt.odb $$(call results,$(1))/5_1_grt.sdc $$($(1)_groute_inputs))

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.sum
	$$(call orfs_stage,$(1),route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

# metal fill, final database, netlist, parasitics and GDS
$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/route.done FORCE
	$$(call stamp,$$(call results,$(1))/5_route.odb $$(call results,$(1))/5_route.sdc $$($(1)_groute_inputs) \
	  $$($(1)_final_hook) $$($(1)_final_inputs))

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/final.sum
	$$(call orfs_stage,$(1),route) $$(if $$($(1)_final_hook),PRE_FINAL_REPORT_TCL=$(CURDIR)/$$($(1)_final_hook)) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $$@

# ECO on the routed database, judged with sign-off's own parasitics of it
# Sign-off extracts the base variant first. The ECO writes the eco variant, whose 6_final.* are the
# deliverables and what sign-off judges.
$(BUILD)/$(1)/eco_parasitics.done: $(BUILD)/$(1)/final.done
	signoff run signoff/$(1).toml -D variant=base --only parasitics -j $(NUM_CORES) --out $(BUILD)/$(1)/eco_parasitics
	touch $$@

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/eco_parasitics.done FORCE
	$$(call stamp,$$(call results,$(1))/6_final.odb flow/scripts/eco.tcl $$($(1)_groute_inputs) \
	  $$(wildcard $(BUILD)/$(1)/eco_parasitics/parasitics/*.spef))

$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/eco.sum
	mkdir -p $$(call eco_results,$(1))
	ECO_SOURCE_DIR=$(CURDIR)/$$(call results,$(1)) ECO_PARASITICS_DIR=$(CURDIR)/$(BUILD)/$(1)/eco_parasitics/parasitics \
	  $$(call orfs_stage,$(1),route) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $$(call eco_results,$(1))/6_1_fill.sdc $$(call eco_results,$(1))/5_route.sdc
	$$(call orfs_stage,$(1),route) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	touch $$@

# timing, clock and area figures of a stage, one session for each corner
$(BUILD)/$(1)/tree_report.done: $(BUILD)/$(1)/cts.done flow/scripts/report_tree.tcl
	for corner in slow fast typ; do \
	  CHECK_STAGE=4_cts $$(call orfs_stage,$(1),cts) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_tree.tcl \
	    RUN_LOG_NAME_STEM=report_tree_$$$$corner CORNERS=$$$$corner; \
	done
	touch $$@

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-final $(1)-eco $(1)-tree-report $(1)-cts-picture $(1)-final-picture
$(1)-cts: $(BUILD)/$(1)/cts.done
$(1)-groute: $(BUILD)/$(1)/groute.done
$(1)-route: $(BUILD)/$(1)/route.done
$(1)-final: $(BUILD)/$(1)/final.done
$(1)-eco: $(BUILD)/$(1)/eco.done
$(1)-tree-report: $(BUILD)/$(1)/tree_report.done

$(1)-final-picture: $$(call final_done,$(1))
	klayout -zz -r flow/scripts/layout_picture.py -rd def_file=$(CURDIR)/$$(call final_results,$(1))/6_final.def \
	  -rd lefs="$$(shell $$(call orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	  -rd layer_properties=$(CURDIR)/$(kit)/sg13g2.lyp -rd layer_map=$(CURDIR)/$(kit)/sg13g2.map \
	  -rd picture=runs/$(1)_final.png

$(1)-cts-picture: $(BUILD)/$(1)/cts.done
	CHECK_STAGE=4_cts DEF_FILE=$(CURDIR)/$(BUILD)/$(1)/4_cts.def \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=write_def_cts
	klayout -zz -r flow/scripts/layout_picture.py -rd def_file=$(CURDIR)/$(BUILD)/$(1)/4_cts.def \
	  -rd lefs="$$(shell $$(call orfs,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	  -rd layer_properties=$(CURDIR)/$(kit)/sg13g2.lyp -rd layer_map=$(CURDIR)/$(kit)/sg13g2.map \
	  -rd picture=runs/$(1)_cts.png
endef

$(eval $(call routed_rules,pcc_engine))
$(if $(wildcard flow/bank/cts.mk),$(eval $(call routed_rules,pcc_bank)))

# arrivals at the top's trunk, hub and partition pins, one session a corner, after the tree and at global route
.PHONY: pcc_bank-trunk-report
pcc_bank-trunk-report: $(BUILD)/pcc_bank/groute.done
	for stage in 4_cts 5_1_grt; do for corner in slow fast typ; do \
	  CHECK_STAGE=$$stage $(call orfs_stage,pcc_bank,route) run RUN_SCRIPT=$(CURDIR)/flow/scripts/bank_trunk_report.tcl \
	    RUN_LOG_NAME_STEM=trunk_report_$${stage}_$$corner CORNERS=$$corner; \
	done; done

# hand-off views of both levels
# The top's LEF and Liberty are written like the partition's, from its routed database, one corner a session.
bank_views := $(call final_results,pcc_bank)/pcc_bank.lef $(call final_results,pcc_bank)/pcc_bank_slow.lib \
  $(call final_results,pcc_bank)/pcc_bank_fast.lib $(call final_results,pcc_bank)/pcc_bank_typ.lib
write_bank_view = TIMING_VIEWS=1 VIEW_SOURCE=6_final $(call orfs,pcc_bank) FLOW_VARIANT=$(FINAL_VARIANT) run \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) CORNERS=$(1)

$(BUILD)/pcc_bank/views.sum: $(call final_done,pcc_bank) FORCE
	$(call stamp,$(call final_results,pcc_bank)/6_final.odb flow/scripts/write_views.tcl)

$(bank_views) &: $(BUILD)/pcc_bank/views.sum
	$(call write_bank_view,slow)
	$(call write_bank_view,fast)
	$(call write_bank_view,typ)

handoff_files = $(addprefix $(call final_results,$(1))/,6_final.gds 6_final.v 6_final.spef 6_final.sdc $(1).lef \
  $(1)_slow.lib $(1)_fast.lib $(1)_typ.lib)

.PHONY: handoff
handoff: $(call final_done,pcc_engine) $(engine_views) $(call final_done,pcc_bank) $(bank_views)
	test "$(ENGINE_VIEW_SOURCE)" = 6_final
	for level in pcc_engine pcc_bank; do mkdir -p $(BUILD)/handoff/$$level; done
	cp $(call handoff_files,pcc_engine) $(BUILD)/handoff/pcc_engine/
	cp $(call handoff_files,pcc_bank) $(BUILD)/handoff/pcc_bank/
	cp $(kit_files) $(BUILD)/handoff/
	cp build/checks/trunk_report_pcc_bank.txt build/checks/trunk_report_pcc_engine.txt $(BUILD)/handoff/ 2>/dev/null || \
	  echo "trunk reports not written yet: run make signoff"

# sign-off of both levels, then the project's own checks
# Each step runs even when one before it fails, and the target fails at the end if any did. RECORD=1 renews
# runs/signoff.csv.
.PHONY: signoff
signoff: handoff
	NUM_CORES=$(NUM_CORES) RECORD=$(RECORD) FINAL_VARIANT=$(FINAL_VARIANT) bash scripts/signoff.sh

# a turned macro and a moved pin must fail the floorplan check
.PHONY: check-floorplan-test
check-floorplan-test: $(BUILD)/pcc_engine/detail.done
	! CHECK_LEVEL=pcc_engine CHECK_ODB=$(call results,pcc_engine)/3_place.odb \
	  CHECK_EDIT=tests/cases/check_floorplan_turned_macro.tcl \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# a constraint on a port that does not exist must fail the flow check
.PHONY: check-flow-test
check-flow-test: $(BUILD)/pcc_engine/detail.done
	! CHECK_STAGE=3_place $(call orfs,pcc_engine) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl \
	  RUN_LOG_NAME_STEM=check_flow_test SDC_FILE=$(CURDIR)/tests/cases/check_flow_unmatched.sdc

# continuous integration: the partition through placement, with its checks
# The keep-outs are judged on legal placement, so the run goes on from global to detailed placement.
.PHONY: ci-flow
ci-flow: pcc_engine-check check-floorplan-test check-flow-test

# the project's own checks and simulations
include tests/checks.mk
include tests/sim.mk

.PHONY: help
help:
	@echo "LEVEL is pcc_engine or pcc_bank; outputs go to build/LEVEL"
	@echo "LEVEL-synth LEVEL-floorplan  synthesis; floorplan, scan flops, macros, pins and power grid"
	@echo "LEVEL-place LEVEL-detail     global placement with scan stitching; repair and detailed placement"
	@echo "LEVEL-check                  flow check and floorplan check on the placed database"
	@echo "LEVEL-clean                  removes build/LEVEL"
	@echo "LEVEL-report LEVEL-picture   slow-corner timing and area; runs/LEVEL_place.png"
	@echo "pcc_engine-abstract          LEF and slow, fast and typical Liberty of the routed partition (placed with ENGINE_VIEW_SOURCE=3_place)"
	@echo "pcc_engine-cts               clock tree, then setup and hold repair at slow and fast"
	@echo "pcc_engine-tree-report       slack, skew, clock arrivals and slew of the tree, one session a corner"
	@echo "pcc_engine-cts-picture       runs/pcc_engine_cts.png"
	@echo "pcc_engine-groute            global route with the clock trunk rule"
	@echo "ci-flow                      pcc_engine through placement with its checks, and the checks' own tests"

# the test command of every landing
.PHONY: ci
ci:
	NUM_CORES=$(NUM_CORES) bash scripts/ci.sh
