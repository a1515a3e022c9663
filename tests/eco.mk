# functional ECO of release 2.0, clip hold (CONFIG bit 5): the patch applied to a copy of the sources, and its tests
# there. The targets are named after the change, apart from the flow's ECO round (LEVEL-eco, variant eco).
clip_hold_patch := eco/clip_hold.patch
clip_hold_dir := $(BUILD)/clip_hold
clip_hold_src := $(clip_hold_dir)/src
ECO_JOBS ?= 2
export ECO_JOBS

# the sign-off bench list, then the cases of the change
clip_hold_runs := workload "stall +res=stall" aligned ahead single moves breach ring resets overflow index \
  "rearm +test_mode=pulse" burst burst_hold clip_config "clip_config +res=stall"

.PHONY: clip-hold clip-hold-src clip-hold-model clip-hold-bench clip-hold-engine clip-hold-four-state \
  clip-hold-release clip-hold-test clip-hold-estimate

clip-hold: clip-hold-model clip-hold-bench clip-hold-engine clip-hold-four-state clip-hold-release

# The copy's cases are written by its own model. Its residuals must equal the released cases' exactly, and its
# stimulus may differ only where the ring case reads back a CONFIG word that it wrote with bit 5 set.
clip-hold-src:
	@test -s $(clip_hold_patch) || { echo "$(clip_hold_patch) is missing"; exit 2; }
	rm -rf $(clip_hold_src)
	mkdir -p $(clip_hold_src)
	cp -r rtl model tb tests flow designs signoff doc $(clip_hold_src)/
	rm -f $(clip_hold_src)/tests/cases/*.stim $(clip_hold_src)/tests/cases/*.exp
	patch -s -p1 -F0 -N -d $(clip_hold_src) < $(clip_hold_patch)
	cd $(clip_hold_src) && python3 model/cases.py > ../cases.log
	@grep -E "^(FIGURE|  burst)" $(clip_hold_dir)/cases.log
	for case in tests/cases/*.exp; do cmp $$case $(clip_hold_src)/$$case; done
	for case in tests/cases/*.stim; do test $$case = tests/cases/ring.stim || cmp $$case $(clip_hold_src)/$$case; done
	python3 tests/eco/config_reads.py tests/cases/ring.stim $(clip_hold_src)/tests/cases/ring.stim

clip-hold-model: clip-hold-src
	cd $(clip_hold_src) && python3 model/test_model.py
	cd $(clip_hold_src) && python3 model/test_model.py --every-fault

clip-hold-bench: clip-hold-src
	tests/eco/run.sh $(clip_hold_src) $(clip_hold_dir)/bench $(clip_hold_runs)

# The engine test's Verilator build takes ECO_JOBS threads in the copy.
clip-hold-engine: clip-hold-src
	sed -i 's/verilator --binary --timing -j 4 /verilator --binary --timing -j $(ECO_JOBS) /' \
	  $(clip_hold_src)/tests/engine/run.sh
	grep -q -- "-j $(ECO_JOBS) " $(clip_hold_src)/tests/engine/run.sh
	$(clip_hold_src)/tests/engine/run.sh

clip-hold-four-state: clip-hold-src
	$(clip_hold_src)/tests/four_state/run.sh

# the burst case with clip hold off on the released RTL, bench and model, with the copy's case files
clip_hold_release := $(clip_hold_dir)/release
clip-hold-release: clip-hold-src
	rm -rf $(clip_hold_release)
	mkdir -p $(clip_hold_release)/tests/cases
	ln -s $(CURDIR)/rtl $(CURDIR)/tb $(clip_hold_release)/
	cp $(clip_hold_src)/tests/cases/burst.stim $(clip_hold_src)/tests/cases/burst.exp $(clip_hold_release)/tests/cases/
	python3 model/pcc_model.py $(clip_hold_release)/tests/cases/burst.stim
	tests/eco/run.sh $(clip_hold_release) $(clip_hold_dir)/release_bench burst

# Bad inputs: the burst with clip hold on must fail on the released RTL, and on a copy whose engine applies carried
# errors at a limit. The register case must fail on a copy that reads bit 5 back as 0, and on one that samples the
# bit for a header at the loop-state read of the header before. The comparison of the ring case must fail on a
# stimulus with one other line changed.
clip_hold_bad := $(clip_hold_dir)/bad
clip_hold_carried := s/!(issue_clip \&\& source_clipped)/!(issue_clip \&\& source_clipped \&\& issue_pass > 4'"'"'d1)/
clip_hold_unread := s/{10'"'"'d0, slot_clip, slot_old/{10'"'"'d0, 1'"'"'b0, slot_old/
clip_hold_late := s/assign config_value = {slot_clip, slot_old\[4:0\]};/logic late_clip; always_ff @(posedge data_clk) if (access_kind == KIND_STATE) late_clip <= access_clip; assign config_value = {late_clip, slot_old[4:0]};/

# copy of the patched sources with one file edited: name, file under rtl/, sed expression
define clip_hold_copy
	mkdir -p $(clip_hold_bad)/$(1)
	cp -r $(clip_hold_src)/rtl $(clip_hold_src)/tb $(clip_hold_src)/tests $(clip_hold_bad)/$(1)/
	sed -i '$(3)' $(clip_hold_bad)/$(1)/rtl/$(2)
	! cmp -s $(clip_hold_bad)/$(1)/rtl/$(2) $(clip_hold_src)/rtl/$(2)
endef

# bench of a bad copy that must fail: name, case, failure line
clip_hold_fails = $(call checks_expect_failure,$(clip_hold_bad)/$(1)/tests/cases/$(2).stim,tests/eco/run.sh \
  $(clip_hold_bad)/$(1) $(clip_hold_bad)/$(1)_bench $(2),$(clip_hold_bad)/$(1).log,$(3))

clip-hold-test: clip-hold-src
	rm -rf $(clip_hold_bad)
	mkdir -p $(clip_hold_bad)/release/tests/cases
	ln -s $(CURDIR)/rtl $(CURDIR)/tb $(clip_hold_bad)/release/
	cp $(clip_hold_src)/tests/cases/burst_hold.* $(clip_hold_bad)/release/tests/cases/
	$(call clip_hold_fails,release,burst_hold,^FAIL cycle [0-9]*: MISMATCH pair)
	$(call clip_hold_copy,carried,engine/pcc_engine_loop_state.sv,$(clip_hold_carried))
	$(call clip_hold_fails,carried,burst_hold,^FAIL cycle [0-9]*: MISMATCH pair)
	$(call clip_hold_copy,unread,bank/pcc_loopstate_store.sv,$(clip_hold_unread))
	$(call clip_hold_fails,unread,clip_config,^FAIL cycle [0-9]*: line [0-9]*: Q 00[4-6][0-9a-f] got)
	$(call clip_hold_copy,late,bank/pcc_loopstate_store.sv,$(clip_hold_late))
	$(call clip_hold_fails,late,clip_config,^FAIL cycle [0-9]*: MISMATCH pair)
	sed '2s/^Q 0000 5043$$/Q 0000 5042/' $(clip_hold_src)/tests/cases/ring.stim > $(clip_hold_bad)/ring.stim
	! cmp -s $(clip_hold_bad)/ring.stim $(clip_hold_src)/tests/cases/ring.stim
	$(call checks_expect_failure,$(clip_hold_bad)/ring.stim,python3 tests/eco/config_reads.py tests/cases/ring.stim \
	  $(clip_hold_bad)/ring.stim,$(clip_hold_bad)/config_reads.log,^line 2: )

# Cells that each level gains, from synthesis with the flow's own settings of the released sources and of the copy.
# The top reads the partition's views (make pcc_engine-abstract), whose ports the change leaves as they are.
clip_hold_synth := $(clip_hold_dir)/synth
clip_hold_synth_level = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(1)/flow/$(2)/config.mk \
  WORK_HOME=$(CURDIR)/$(clip_hold_synth)/$(3)/$(4) PLATFORM_DIR=$(CURDIR)/$(kit) NUM_CORES=$(ECO_JOBS) \
  ENGINE_VIEW_VARIANT=$(engine_view_variant) do-yosys-canonicalize do-yosys > $(clip_hold_synth)/$(3)/$(4).log 2>&1

clip-hold-estimate: clip-hold-src
	@for input in $(engine_views) $(kit)/inputs.sha256; do test -s $$input || { echo "$$input is missing"; exit 2; }; done
	rm -rf $(clip_hold_synth)
	for variant in release patched; do \
	  mkdir -p $(clip_hold_synth)/$$variant/pcc_engine/results/ihp-sg13g2/pcc_engine; \
	  ln -s $(CURDIR)/$(engine_view_dir) \
	    $(clip_hold_synth)/$$variant/pcc_engine/results/ihp-sg13g2/pcc_engine/$(engine_view_variant); \
	done
	$(call clip_hold_synth_level,$(CURDIR),engine,release,pcc_engine)
	$(call clip_hold_synth_level,$(CURDIR),bank,release,pcc_bank)
	$(call clip_hold_synth_level,$(CURDIR)/$(clip_hold_src),engine,patched,pcc_engine)
	$(call clip_hold_synth_level,$(CURDIR)/$(clip_hold_src),bank,patched,pcc_bank)
	python3 tests/eco/cell_estimate.py $(clip_hold_synth)/release $(clip_hold_synth)/patched \
	  | tee $(clip_hold_synth)/estimate.txt
