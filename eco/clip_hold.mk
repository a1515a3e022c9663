# layout ECO of release 2.0, clip hold, on release 1.9's final databases
# make builds release 1.9 first. The ECO reads its final variant and writes the variant clip of each level,
# with the partition's views, and the patched RTL is synthesized alone for sign-off's equivalence.
clip_hold_variant := clip
clip_hold_layout := $(BUILD)/clip_hold/layout
clip_hold_designs := $(BUILD)/clip_hold/designs
clip_hold_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(clip_hold_variant)
clip_hold_view_dir := $(call clip_hold_results,pcc_engine)
clip_hold_scripts := eco/clip_hold_edit.tcl flow/scripts/trunk_hold.tcl

.PHONY: clip-hold-layout clip-hold-designs clip-hold-synth clip-hold-signoff

clip-hold-layout: $(BUILD)/pcc_engine/$(clip_hold_variant).done $(BUILD)/pcc_bank/$(clip_hold_variant).done

# design descriptions of the patched copy
# Sources, bench and cases come from the copy. Its bench keeps twelve runs: burst_hold and clip_config take the
# places of aligned, whose stalled run stays, and single. The bench opens tests/cases/CASE.stim below the folder
# that sign-off runs it in, which is the project's root, so the three cases that the patch adds or changes are
# named by their path from there into the copy.
clip_hold_case_path := ../../$(clip_hold_src)/tests/cases
clip-hold-designs: clip-hold-src
	mkdir -p $(clip_hold_designs)
	for level in pcc_engine pcc_bank; do \
	  sed -e 's#"\(rtl\|tb\|tests\|model\)/#"$(clip_hold_src)/\1/#' \
	    -e 's#"+case=aligned"#"+case=$(clip_hold_case_path)/burst_hold"#' \
	    -e 's#"+case=single"#"+case=$(clip_hold_case_path)/clip_config"#' \
	    -e 's#"+case=ring"#"+case=$(clip_hold_case_path)/ring"#' \
	    designs/$$level.json > $(clip_hold_designs)/$$level.json; \
	  for case in burst_hold clip_config ring; do \
	    grep -q "\"+case=$(clip_hold_case_path)/$$case\"" $(clip_hold_designs)/$$level.json; \
	    test -s tests/cases/$(clip_hold_case_path)/$$case.stim; \
	  done; \
	done

# synthesis of the patched RTL with the flow's settings; the top reads release 1.9's partition views
clip-hold-synth: clip-hold-src
	@for input in $(engine_views) $(kit)/inputs.sha256; do test -s $$input || { echo "$$input is missing"; exit 2; }; done
	rm -rf $(clip_hold_layout)
	mkdir -p $(clip_hold_layout)/pcc_engine/results/ihp-sg13g2/pcc_engine
	ln -s $(CURDIR)/$(engine_view_dir) $(clip_hold_layout)/pcc_engine/results/ihp-sg13g2/pcc_engine/$(engine_view_variant)
	for level in engine bank; do \
	  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(clip_hold_src)/flow/$$level/config.mk \
	    WORK_HOME=$(CURDIR)/$(clip_hold_layout)/pcc_$$level PLATFORM_DIR=$(CURDIR)/$(kit) NUM_CORES=$(NUM_CORES) \
	    ENGINE_VIEW_VARIANT=$(engine_view_variant) do-yosys-canonicalize do-yosys > $(clip_hold_layout)/pcc_$$level.log 2>&1; \
	done

# the top's new logic, mapped by Yosys for the ECO to place
clip_hold_logic := $(BUILD)/clip_hold/bank_logic.v
clip_hold_liberty := $(kit)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(clip_hold_logic): eco/clip_hold_bank_logic.v $(kit)/inputs.sha256
	mkdir -p $(@D)
	yosys -q -l $(@:.v=.log) -p "read_verilog eco/clip_hold_bank_logic.v; read_liberty -lib $(clip_hold_liberty); \
	  synth -flatten -top clip_hold_bank_logic; \
	  abc -liberty $(clip_hold_liberty) $(addprefix -dont_use ,$(filter sg13g2_%,$(shell $(call orfs,pcc_bank) \
	    print-DONT_USE_CELLS)) sg13g2_buf_1); \
	  opt_clean -purge; stat; write_verilog -noattr -noexpr -nohex -nodec $@"

# the partition's views of the ECO, each corner in a session of its own
clip_hold_views := $(clip_hold_view_dir)/pcc_engine.lef $(clip_hold_view_dir)/pcc_engine_slow.lib \
  $(clip_hold_view_dir)/pcc_engine_fast.lib $(clip_hold_view_dir)/pcc_engine_typ.lib
clip_hold_view = TIMING_VIEWS=1 VIEW_SOURCE=6_final $(call orfs,pcc_engine) FLOW_VARIANT=$(clip_hold_variant) \
  run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) CORNERS=$(1)

$(clip_hold_views) &: $(BUILD)/pcc_engine/$(clip_hold_variant).done flow/scripts/write_views.tcl
	$(call clip_hold_view,slow)
	$(call clip_hold_view,fast)
	$(call clip_hold_view,typ)

# the ECO of a level: edits, placement of the new cells and routing in one session, then the final views
# The top reads the partition's new views and GDS.
# level, script, further inputs, flow variables
define clip_hold_level
$(BUILD)/$(1)/$(clip_hold_variant).done: $(call final_results,$(1))/6_final.odb $(call final_results,$(1))/6_final.sdc \
  $(2) $(clip_hold_scripts) $(3)
	mkdir -p $(call clip_hold_results,$(1))
	ECO_SOURCE_DIR=$(CURDIR)/$(call final_results,$(1)) $$(call orfs_stage,$(1),route) $(4) \
	  FLOW_VARIANT=$(clip_hold_variant) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=6_0_clip_hold
	cp $(call clip_hold_results,$(1))/6_1_fill.sdc $(call clip_hold_results,$(1))/5_route.sdc
	$$(call orfs_stage,$(1),route) $(4) FLOW_VARIANT=$(clip_hold_variant) do-6_final.sdc do-6_report do-gds
	touch $$@
endef

$(eval $(call clip_hold_level,pcc_engine,eco/clip_hold_engine.tcl,,))
$(eval $(call clip_hold_level,pcc_bank,eco/clip_hold_bank.tcl,$(clip_hold_views) $(clip_hold_logic), \
  ENGINE_VIEW_VARIANT=$(clip_hold_variant) CLIP_HOLD_LOGIC=$(CURDIR)/$(clip_hold_logic)))

# sign-off of both levels, each in a folder of its own
clip-hold-signoff: clip-hold-layout clip-hold-designs clip-hold-synth
	signoff run signoff/pcc_engine_clip.toml -j $(NUM_CORES) --out $(BUILD)/clip_hold/signoff/pcc_engine \
	  > $(BUILD)/clip_hold/signoff_pcc_engine.log 2>&1 || { tail -n 5 $(BUILD)/clip_hold/signoff_pcc_engine.log; exit 1; }
	signoff run signoff/pcc_bank_clip.toml -j $(NUM_CORES) --out $(BUILD)/clip_hold/signoff/pcc_bank \
	  > $(BUILD)/clip_hold/signoff_pcc_bank.log 2>&1 || { tail -n 5 $(BUILD)/clip_hold/signoff_pcc_bank.log; exit 1; }
	tail -n 1 $(BUILD)/clip_hold/signoff_pcc_engine.log $(BUILD)/clip_hold/signoff_pcc_bank.log
