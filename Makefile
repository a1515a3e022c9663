SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SUFFIXES:
.DEFAULT_GOAL := handoff

FLOW_HOME ?= /opt/orfs/flow
BUILD := build

# threads of each OpenROAD and sign-off run
# A build repeats only at the thread count that made it, so the count is pinned. Seven lets two builds run side
# by side on 15 cores. With make -j2 the partition's sign-off runs beside the top's flow, and each takes
# NUM_CORES threads.
NUM_CORES ?= 7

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
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$($(1)_flow)/config.mk \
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

# the routed variant that is signed off and handed on: eco, after the ECO round on the routed base variant, or
# base. The round works with sign-off's parasitics of the base variant. A second round on the first's result
# was dropped in release 1.8: its fanout repair put a sg13g2_buf_2 on 14 loads of u_coef_unit/lane_coef[62]
# (208 fF, 0.66 ns of slew), which it had modelled on placement estimates, and missed setup by 0.349 ns at
# sign-off (trial t16).
FINAL_VARIANT ?= eco
eco_variants := eco
final_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(FINAL_VARIANT)
final_done = $(BUILD)/$(1)/$(if $(filter $(eco_variants),$(FINAL_VARIANT)),$(FINAL_VARIANT),final).done
engine_view_stage := $(if $(filter 3_place,$(ENGINE_VIEW_SOURCE)),detail,$(if $(filter $(eco_variants),$(FINAL_VARIANT)),$(FINAL_VARIANT),final))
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

# The top's trunk ends on the partitions' clk pins, ahead of which the router narrows it, and the packed hub
# leaves no free site near some trunk gates for the trunk session's diodes.
pcc_bank_trunk_hook := flow/scripts/trunk_widen.tcl flow/scripts/trunk_diodes.tcl

# A trunk gate that the trunk session could give no diode gets one in the ECO round, beside it. The trunk's two
# halves are then evened out by one buffer size, since the partitions' own spread leaves little of the skew
# target to the trunk.
pcc_bank_eco_hook := flow/scripts/eco_trunk_antennas.tcl flow/scripts/eco_trunk_balance.tcl
pcc_bank_final_inputs = $(engine_view_dir)/6_final.gds

# clock tree and global route of the partition
# Each stage reads its own settings file, which includes the ones before it.
orfs_stage = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$($(1)_flow)/$(2).mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) PLATFORM_DIR=$(CURDIR)/$(kit) NUM_CORES=$(NUM_CORES) \
  ENGINE_VIEW_VARIANT=$(engine_view_variant)

route_scripts := flow/scripts/route_trunk.tcl flow/scripts/route_main.tcl flow/scripts/trunk_hold.tcl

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

# detailed route in two sessions, the clock trunk first and alone, then every other net around it with antenna
# repair; fill cells
$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/groute.done FORCE
	$$(call stamp,$$(call results,$(1))/5_1_grt.odb $$(call results,$(1))/5_1_grt.sdc $$($(1)_groute_inputs) \
	  $(route_scripts) $$($(1)_trunk_hook))

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.sum
	$$(call orfs_stage,$(1),route) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_trunk.tcl RUN_LOG_NAME_STEM=5_2_1_trunk
	$$(foreach hook,$$($(1)_trunk_hook),$$(call orfs_stage,$(1),route) run RUN_SCRIPT=$(CURDIR)/$$(hook) \
	  RUN_LOG_NAME_STEM=5_2_1_$$(subst trunk_,,$$(basename $$(notdir $$(hook)))) &&) true
	$$(call orfs_stage,$(1),route) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_main.tcl RUN_LOG_NAME_STEM=5_2_route
	$$(call orfs_stage,$(1),route) do-5_3_fillcell do-5_route do-5_route.sdc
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
# Sign-off extracts the base variant first. The ECO writes the eco variant, whose 6_final.* are the deliverables
# and what sign-off judges.
$(BUILD)/$(1)/eco_parasitics.done: $(BUILD)/$(1)/final.done
	signoff run signoff/$(1).toml -D variant=base $$(if $$(filter pcc_bank,$(1)),-D engine_variant=$(engine_view_variant)) --only parasitics -j $(NUM_CORES) --out $(BUILD)/$(1)/eco_parasitics
	touch $$@

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/eco_parasitics.done FORCE
	$$(call stamp,$$(call results,$(1))/6_final.odb flow/scripts/eco.tcl flow/scripts/trunk_hold.tcl $$($(1)_groute_inputs) \
	  $$(wildcard $(BUILD)/$(1)/eco_parasitics/parasitics/*.spef) $$($(1)_eco_hook))

$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/eco.sum
	mkdir -p $$(call eco_results,$(1))
	ECO_SOURCE_DIR=$(CURDIR)/$$(call results,$(1)) ECO_PARASITICS_DIR=$(CURDIR)/$(BUILD)/$(1)/eco_parasitics/parasitics \
	  $$(call orfs_stage,$(1),route) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$$(foreach hook,$$($(1)_eco_hook),ECO_PARASITICS_DIR=$(CURDIR)/$(BUILD)/$(1)/eco_parasitics/parasitics \
	  $$(call orfs_stage,$(1),route) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/$$(hook) \
	  RUN_LOG_NAME_STEM=6_0_$$(basename $$(notdir $$(hook))) &&) true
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
# The top's LEF and Liberty are written like the partition's, from its routed database, one corner a session,
# but with sign-off's extraction of that corner, so they are written after the top's sign-off. Sign-off's
# extraction scales capacitance by 1.12 at slow and 0.88 at fast, and in build r21a views written with the
# flow's extraction put scan_out[17], at the end of a 5 mm buffered wire, 0.375 ns early at slow.
# The top's settings read no typical view of the partition, so the typical session is given it here. Without
# it that view loses every arc through the partitions.
# A second session of each corner rewrites the view's input check arcs with the kit's derates, which
# write_timing_model leaves out and the level above never applies to a check arc. It first recomputes every arc
# without them and stops unless each equals the written value within 1 ps. A view whose check fails is
# removed, so that make writes it again.
bank_views := $(call final_results,pcc_bank)/pcc_bank.lef $(call final_results,pcc_bank)/pcc_bank_slow.lib \
  $(call final_results,pcc_bank)/pcc_bank_fast.lib $(call final_results,pcc_bank)/pcc_bank_typ.lib
bank_typical_libs = $(shell $(call orfs,pcc_bank) print-TYP_LIB_FILES | sed 's/^[A-Z_]*: //') \
  $(abspath $(engine_view_dir)/pcc_engine_typ.lib)
bank_view_spef = $(BUILD)/signoff/pcc_bank/parasitics/$(checks_corner_$(1)).spef
bank_view_lib = $(call final_results,pcc_bank)/pcc_bank_$(1).lib
# $(1) corner, $(2) script, $(3) log
bank_view_session = TIMING_VIEWS=1 VIEW_SOURCE=6_final $(call orfs,pcc_bank) FLOW_VARIANT=$(FINAL_VARIANT) run \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3) CORNERS=$(1) \
  VIEW_SPEF=$(abspath $(call bank_view_spef,$(1))) $(if $(filter typ,$(1)),TYP_LIB_FILES="$(bank_typical_libs)")
write_bank_view = $(call bank_view_session,$(1),write_views.tcl,views_$(1))
derate_bank_view = $(call bank_view_session,$(1),view_check_derates.tcl,view_derates_$(1)) \
  VIEW_LIB=$(abspath $(call bank_view_lib,$(1))) || { rm -f $(call bank_view_lib,$(1)); exit 1; }

$(BUILD)/pcc_bank/views.sum: $(call final_done,pcc_bank) FORCE
	$(call stamp,$(call final_results,pcc_bank)/6_final.odb flow/scripts/write_views.tcl \
	  flow/scripts/view_check_derates.tcl $(kit)/derate.tcl $(foreach corner,slow typ fast,$(call bank_view_spef,$(corner))))

$(bank_views) &: $(BUILD)/pcc_bank/views.sum
	$(call write_bank_view,slow)
	$(call derate_bank_view,slow)
	$(call write_bank_view,fast)
	$(call derate_bank_view,fast)
	$(call write_bank_view,typ)
	$(call derate_bank_view,typ)

# both levels routed, with the views that sign-off reads
.PHONY: levels
levels: $(call final_done,pcc_engine) $(engine_views) $(call final_done,pcc_bank)
	test "$(ENGINE_VIEW_SOURCE)" = 6_final

# views for chip integration
# They come from the databases and the extraction that sign-off judged, so handoff-views runs after sign-off,
# at the end of scripts/signoff.sh. It fails unless the last sign-off run of each level read the database and
# GDS handed on, and the top's run the partition's views, by the hashes in its report.
handoff_dir := $(BUILD)/handoff
handoff_signoff := $(BUILD)/signoff
handoff_corners := slow typ fast
handoff_modes := func shift
handoff_openroad = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

handoff_judged = $(call final_results,$(1))/6_final.odb $(call final_results,$(1))/6_final.gds \
  $(if $(filter pcc_bank,$(1)),$(engine_views) $(engine_view_dir)/6_final.gds)
handoff_sources = $(1).gds=$(call final_results,$(1))/6_final.gds $(1).lef=$(call final_results,$(1))/$(1).lef \
  $(foreach corner,$(handoff_corners),$(1)_$(corner).lib=$(call final_results,$(1))/$(1)_$(corner).lib \
    $(1)_$(corner).spef=$(handoff_signoff)/$(1)/parasitics/$(checks_corner_$(corner)).spef) \
  $(1)_trunk_report.txt=$(checks_dir)/trunk_report_$(1).txt
handoff_copies = $(addprefix $(handoff_dir)/$(1)/,$(foreach pair,$(call handoff_sources,$(1)), \
  $(firstword $(subst =, ,$(pair)))))
handoff_views = $(call handoff_copies,$(1)) \
  $(addprefix $(handoff_dir)/$(1)/,$(1).v $(1)_power.v $(foreach mode,$(handoff_modes),$(1)_$(mode).sdc))
handoff_libs = $(call checks_libs,$(2)) $(if $(filter pcc_bank,$(1)),$(engine_view_dir)/pcc_engine_$(2).lib)

handoff_check = for view in $(1); do \
  test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; \
  done

define handoff_level
	rm -rf $(handoff_dir)/$(1)
	mkdir -p $(handoff_dir)/$(1)

	test -s $(handoff_signoff)/$(1)/report.json || { echo "handoff: no sign-off report of $(1) in $(handoff_signoff)"; exit 1; }
	for file in $(call handoff_judged,$(1)); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	  grep -qF "\"build/$${file#$(BUILD)/}\": \"$$(sha256sum < $$file | cut -d' ' -f1)\"" $(handoff_signoff)/$(1)/report.json || \
	    { echo "handoff: the last sign-off run of $(1) did not read this $$file"; exit 1; }; \
	done

	for pair in $(call handoff_sources,$(1)); do \
	  source=$${pair#*=}; \
	  if [ -s $$source ]; then \
	    cp $$source $(handoff_dir)/$(1)/$${pair%%=*}; \
	  else \
	    echo "handoff: $$source is missing or empty"; \
	  fi; \
	done
	$(call handoff_check,$(call handoff_copies,$(1)))

	HANDOFF_ODB=$(call final_results,$(1))/6_final.odb HANDOFF_NETLIST=$(handoff_dir)/$(1)/$(1).v \
	  HANDOFF_POWER_NETLIST=$(handoff_dir)/$(1)/$(1)_power.v $(handoff_openroad) flow/scripts/write_netlists.tcl

	for mode in $(handoff_modes); do \
	  HANDOFF_ODB=$(call final_results,$(1))/6_final.odb HANDOFF_SDC=$($(1)_sdc) HANDOFF_MODE=$$mode \
	    HANDOFF_MODE_SDC=$(handoff_dir)/$(1)/$(1)_$$mode.sdc HANDOFF_CORNERS="$(handoff_corners)" \
	    $(foreach corner,$(handoff_corners),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(1),$(corner))" \
	      HANDOFF_SPEF_$(corner)=$(handoff_dir)/$(1)/$(1)_$(corner).spef) \
	    $(handoff_openroad) flow/scripts/write_mode_sdc.tcl; \
	done
	$(call handoff_check,$(call handoff_views,$(1)))
endef

# make alone signs both levels off and collects the views, since the views are those that sign-off judged
# The MD5 sums of both levels' final netlists and DEFs (final.md5) let a rebuild be compared with a release.
.PHONY: handoff handoff-views
handoff: signoff

handoff-views: $(bank_views)
	grep -qx 6_final $(BUILD)/pcc_engine/views.sum.source || \
	  { echo "handoff: the partition's LEF and Liberty were not written from its routed database"; exit 1; }
	$(call handoff_level,pcc_engine)
	$(call handoff_level,pcc_bank)
	rm -rf $(handoff_dir)/kit
	mkdir -p $(handoff_dir)/kit
	cp $(kit_files) $(handoff_dir)/kit/
	$(call handoff_check,$(call handoff_views,pcc_engine) $(call handoff_views,pcc_bank) \
	  $(addprefix $(handoff_dir)/kit/,$(notdir $(kit_files))))
	md5sum $(foreach level,pcc_engine pcc_bank,$(call final_results,$(level))/6_final.v $(call final_results,$(level))/6_final.def) \
	  | tee $(handoff_dir)/final.md5
	cd $(handoff_dir) && find . -type f ! -name MD5SUMS | sort | xargs md5sum > MD5SUMS
	@echo "handoff: every view of both levels is in $(handoff_dir)"

# the hand-off on copies of the partition's sign-off outputs, each with one fault: an empty extraction, a missing
# one, an extraction with a net that the database lacks, and a report of another database
handoff_test_dir := $(BUILD)/handoff_test
handoff_test_inputs = $(handoff_signoff)/pcc_engine/report.json $(call handoff_judged,pcc_engine) \
  $(foreach corner,$(handoff_corners),$(handoff_signoff)/pcc_engine/parasitics/$(checks_corner_$(corner)).spef)
handoff_test_run = $(MAKE) --no-print-directory handoff-views handoff_signoff=$(handoff_test_dir)/$(1)/signoff \
  handoff_dir=$(handoff_test_dir)/$(1)/handoff
handoff_expect_failure = $(call checks_expect_failure,$(handoff_test_inputs), \
  $(call handoff_test_run,$(1)),$(handoff_test_dir)/$(1).log,$(2))

.PHONY: handoff-test
handoff-test:
	rm -rf $(handoff_test_dir)
	for fault in empty missing renamed other; do \
	  mkdir -p $(handoff_test_dir)/$$fault/signoff/pcc_engine/parasitics; \
	  ln -s $(abspath $(handoff_signoff)/pcc_engine/report.json) $(handoff_test_dir)/$$fault/signoff/pcc_engine/; \
	  ln -s $(abspath $(handoff_signoff)/pcc_engine/parasitics)/*.spef $(handoff_test_dir)/$$fault/signoff/pcc_engine/parasitics/; \
	done

	rm $(handoff_test_dir)/empty/signoff/pcc_engine/parasitics/$(checks_corner_typ).spef
	touch $(handoff_test_dir)/empty/signoff/pcc_engine/parasitics/$(checks_corner_typ).spef
	$(call handoff_expect_failure,empty,^handoff: .*/pcc_engine_typ.spef is missing or empty)

	rm $(handoff_test_dir)/missing/signoff/pcc_engine/parasitics/$(checks_corner_fast).spef
	$(call handoff_expect_failure,missing,^handoff: .*/pcc_engine_fast.spef is missing or empty)

	rm $(handoff_test_dir)/renamed/signoff/pcc_engine/parasitics/$(checks_corner_slow).spef
	sed '0,/^\*1 /s/^\*1 .*/*1 no_such_net/' $(handoff_signoff)/pcc_engine/parasitics/$(checks_corner_slow).spef \
	  > $(handoff_test_dir)/renamed/signoff/pcc_engine/parasitics/$(checks_corner_slow).spef
	$(call handoff_expect_failure,renamed,does not match .*6_final.odb)

	rm $(handoff_test_dir)/other/signoff/pcc_engine/report.json
	sed 's|\("build/pcc_engine/[^"]*/6_final.odb": "\)[0-9a-f]*"|\10000000000000000"|' \
	  $(handoff_signoff)/pcc_engine/report.json > $(handoff_test_dir)/other/signoff/pcc_engine/report.json
	$(call handoff_expect_failure,other,^handoff: the last sign-off run of pcc_engine did not read this .*6_final.odb)

checks-test: handoff-test

# sign-off of both levels, then the project's own checks
# Each step runs even when one before it fails, and the target fails at the end if any did. RECORD=1 renews
# runs/signoff.csv.
# The partition's own sign-off starts as soon as the partition and its views are built, so that with make -j2
# it runs while the top is built.
.PHONY: signoff
signoff: levels $(BUILD)/signoff_logs/signoff_pcc_engine.status
	NUM_CORES=$(NUM_CORES) RECORD=$(RECORD) FINAL_VARIANT=$(FINAL_VARIANT) bash scripts/signoff.sh

$(BUILD)/signoff_logs/signoff_pcc_engine.status: $(call final_done,pcc_engine) $(engine_views) FORCE
	mkdir -p $(@D)
	rm -f $@
	if signoff run signoff/pcc_engine.toml -D variant=$(FINAL_VARIANT) -j $(NUM_CORES) $(if $(filter 1,$(RECORD)),--record) \
	  > $(@D)/signoff_pcc_engine.run.log 2>&1; then echo 0 > $@; else echo $$? > $@; fi

# a release: the whole build of this commit signed off and handed on, the tests of every project check on it,
# and sign-off's release bars on each level in a folder of its own
release_dir := $(BUILD)/release
release_final = ENGINE_ODB=$(call final_results,pcc_engine)/6_final.odb BANK_ODB=$(call final_results,pcc_bank)/6_final.odb

.PHONY: release
release: handoff
	$(MAKE) --no-print-directory -k checks-test scan-shift-test $(release_final) FINAL_VARIANT=$(FINAL_VARIANT)
	signoff run signoff/pcc_engine.toml -D variant=$(FINAL_VARIANT) --release -j $(NUM_CORES) \
	  --out $(release_dir)/pcc_engine > $(release_dir)_pcc_engine.log 2>&1 || { tail -n 5 $(release_dir)_pcc_engine.log; exit 1; }
	signoff run signoff/pcc_bank.toml -D variant=$(FINAL_VARIANT) -D engine_variant=$(FINAL_VARIANT) --release \
	  -j $(NUM_CORES) --out $(release_dir)/pcc_bank > $(release_dir)_pcc_bank.log 2>&1 || \
	  { tail -n 5 $(release_dir)_pcc_bank.log; exit 1; }
	tail -n 1 $(release_dir)_pcc_engine.log $(release_dir)_pcc_bank.log
	cat $(handoff_dir)/final.md5

# a turned macro and a moved pin must fail the floorplan check
.PHONY: check-floorplan-test
check-floorplan-test: $(BUILD)/pcc_engine/detail.done
	! CHECK_LEVEL=pcc_engine CHECK_ODB=$(call results,pcc_engine)/3_place.odb \
	  CHECK_EDIT=tests/cases/check_floorplan_turned_macro.tcl \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# a die over the area goal and a top outside the planned aspect ratio must fail the floorplan check
.PHONY: check-floorplan-area-test check-floorplan-aspect-test
check-floorplan-area-test: $(BUILD)/pcc_engine/detail.done
	! CHECK_LEVEL=pcc_engine CHECK_ODB=$(call results,pcc_engine)/3_place.odb \
	  CHECK_EDIT=tests/cases/check_floorplan_die_area.tcl \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(BUILD)/pcc_engine/check_floorplan_area_test.log
	grep '^MISS  die area' $(BUILD)/pcc_engine/check_floorplan_area_test.log

check-floorplan-aspect-test: $(BUILD)/pcc_bank/detail.done
	! CHECK_LEVEL=pcc_bank CHECK_ODB=$(call results,pcc_bank)/3_place.odb \
	  CHECK_EDIT=tests/cases/check_floorplan_aspect_ratio.tcl \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(BUILD)/pcc_bank/check_floorplan_aspect_test.log
	grep '^MISS  aspect ratio' $(BUILD)/pcc_bank/check_floorplan_aspect_test.log

# a scan hop with more repeaters than the chain search follows must fail the floorplan check
.PHONY: check-floorplan-chain-test
check-floorplan-chain-test: $(BUILD)/pcc_bank/detail.done
	! CHECK_LEVEL=pcc_bank CHECK_ODB=$(call results,pcc_bank)/3_place.odb \
	  CHECK_EDIT=tests/cases/check_floorplan_long_hop.tcl \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(BUILD)/pcc_bank/check_floorplan_chain_test.log
	grep '^MISS  chain from scan_in\[17\] breaks' $(BUILD)/pcc_bank/check_floorplan_chain_test.log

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
include tests/eco.mk
include eco/clip_hold.mk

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
	@echo "levels                       both levels routed, with the partition's LEF and Liberty"
	@echo "signoff                      levels, sign-off of both, the project's checks, then handoff-views"
	@echo "handoff-views                build/handoff/LEVEL from the databases and extraction that sign-off judged"
	@echo "handoff-test                 the collection on copies with a missing, empty or foreign view must fail"
	@echo "release                      handoff, then checks-test and scan-shift-test on it and sign-off's release bars"
	@echo "clip-hold                    release 2.0 patch eco/clip_hold.patch on a copy in build/clip_hold/src: model,"
	@echo "                             bench, engine test, four-state, and the burst case on the released RTL"
	@echo "clip-hold-test               the patch's tests on bad inputs"
	@echo "clip-hold-estimate           cells of each level synthesized with and without the patch"
	@echo "clip-hold-layout             release 2.0: the clip hold ECO on both levels' final databases (variant clip)"
	@echo "clip-hold-signoff            clip-hold-layout, then sign-off of both levels against the patched RTL"

# the test command of every landing
.PHONY: ci
ci:
	NUM_CORES=$(NUM_CORES) bash scripts/ci.sh
