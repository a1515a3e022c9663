# outputs, kit and technology
checks_dir := $(BUILD)/checks
checks_kit := $(BUILD)/kit/ihp-sg13g2/inputs.sha256
checks_kit_lib := $(BUILD)/kit/ihp-sg13g2/lib
checks_sram_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
checks_tech_lef := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# final layouts and netlists of both levels, and the parasitics and supply currents that sign-off writes
checks_top_results := $(BUILD)/pcc_bank/results/ihp-sg13g2/pcc_bank/$(FINAL_VARIANT)
checks_partition_results := $(BUILD)/pcc_engine/results/ihp-sg13g2/pcc_engine/$(FINAL_VARIANT)
# The timing sessions read sign-off's own netlists, which keep the antenna diodes that its parasitics name and
# the flow's netlists leave out.
checks_top_signoff := $(BUILD)/signoff/pcc_bank
checks_partition_signoff := $(BUILD)/signoff/pcc_engine
checks_top_odb := $(checks_top_results)/6_final.odb
checks_top_netlist := $(checks_top_signoff)/layout/final.v
checks_partition_odb := $(checks_partition_results)/6_final.odb
checks_partition_netlist := $(checks_partition_signoff)/layout/final.v
checks_partition_lib := $(checks_partition_results)/pcc_engine_slow.lib
checks_top_sdc := flow/sdc/pcc_bank.sdc
checks_partition_sdc := flow/sdc/pcc_engine.sdc
checks_partitions := u_engine0 u_engine1 u_engine2 u_engine3

# the specification's limits
checks_clock_slew_ns := 0.5
checks_clock_skew_ns := 0.6
checks_clock_latency_ns := 5.1
checks_channel_um := 30
checks_current_share := 0.85
checks_utilization_partition := 52
checks_utilization_top := 54

# Timing sessions read both levels flat (checks_scope = flat) or the partition alone (checks_scope = partition).
checks_scope := flat

# Liberty of each corner: standard cells from the run-time kit, memories from the PDK
checks_srams := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
checks_corner_slow := slow_1p08V_125C
checks_corner_fast := fast_1p32V_m40C
checks_corner_typ := typ_1p20V_25C
checks_sram_corner_slow := slow_1p08V_125C
checks_sram_corner_fast := fast_1p32V_m55C
checks_sram_corner_typ := typ_1p20V_25C
checks_libs = $(checks_kit_lib)/sg13g2_stdcell_$(checks_corner_$(1)).lib \
  $(foreach sram,$(checks_srams),$(checks_sram_lib)/$(sram)_$(checks_sram_corner_$(1)).lib)

# one timing session in OpenSTA: $(1) mode, $(2) corner
checks_timeout := 7200
checks_sta := timeout $(checks_timeout) sta -no_init -no_splash -threads 1 -exit
ifeq ($(checks_scope),flat)
checks_level_sdc := $(checks_top_sdc)
checks_session_inputs = $(checks_top_netlist) $(checks_partition_netlist) \
  $(checks_top_signoff)/parasitics/$(checks_corner_$(1)).spef $(checks_partition_signoff)/parasitics/$(checks_corner_$(1)).spef
checks_session = SIGNOFF_MODE=$(1) CHECK_CORNER=$(checks_corner_$(2)) CHECK_LIBS="$(call checks_libs,$(2))" \
  CHECK_TOP=pcc_bank CHECK_NETLISTS="$(checks_top_netlist) $(checks_partition_netlist)" \
  CHECK_SPEF=$(checks_top_signoff)/parasitics/$(checks_corner_$(2)).spef \
  CHECK_PARTITION_SPEF=$(checks_partition_signoff)/parasitics/$(checks_corner_$(2)).spef \
  CHECK_PARTITIONS="$(checks_partitions)" CHECK_SDC=$(checks_top_sdc)
else ifeq ($(checks_scope),partition)
checks_level_sdc := $(checks_partition_sdc)
checks_session_inputs = $(checks_partition_netlist) $(checks_partition_signoff)/parasitics/$(checks_corner_$(1)).spef
checks_session = SIGNOFF_MODE=$(1) CHECK_CORNER=$(checks_corner_$(2)) CHECK_LIBS="$(call checks_libs,$(2))" \
  CHECK_TOP=pcc_engine CHECK_NETLISTS="$(checks_partition_netlist)" \
  CHECK_SPEF=$(checks_partition_signoff)/parasitics/$(checks_corner_$(2)).spef \
  CHECK_PARTITION_SPEF= CHECK_PARTITIONS= CHECK_SDC=$(checks_partition_sdc)
else
$(error checks_scope is flat or partition, not $(checks_scope))
endif

# A run writes its log and prints the table at its end, or the log's last lines when it fails.
# $(1) command, $(2) log, $(3) first line of the table
define checks_run
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(2:.log=)): $(2)"
	@$(1) > $(2) 2>&1 || { tail -n 25 $(2); exit 1; }
	@sed -n '/^$(3)/,$$p' $(2)
endef

# A test passes only when the check fails on its bad input, for the reason planted there. The real inputs must
# exist, so that a missing file cannot pass it.
# $(1) inputs, $(2) command, $(3) log, $(4) expected line
define checks_expect_failure
	@mkdir -p $(dir $(3))
	@for input in $(1); do test -s $$input || { echo "$@: input $$input is missing"; exit 1; }; done
	@if $(2) > $(3) 2>&1; then tail -n 25 $(3); echo "$@: FAIL, the check passed its bad input"; exit 1; fi
	@grep -q '$(4)' $(3) || { tail -n 25 $(3); echo "$@: FAIL, the check failed for another reason"; exit 1; }
	@grep -m 3 '$(4)' $(3)
	@echo "$@: pass, the check failed on its bad input ($(3))"
endef

# flat timing: setup and hold in each mode at the slow and fast corners
define checks_flat_timing
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $$(checks_kit)
	$$(call checks_run,$$(call checks_session,$(1),$(2)) $$(checks_sta) scripts/checks/flat_timing.tcl,$$(checks_dir)/flat_timing_$(1)_$(2).log,flat timing )
flat-timing: flat-timing-$(1)-$(2)
endef

# clock slew at every pin of the clock network, in each mode at every corner
define checks_clock_slew
.PHONY: clock-slew-$(1)-$(2)
clock-slew-$(1)-$(2): $$(checks_kit)
	$$(call checks_run,$$(call checks_session,$(1),$(2)) CHECK_SLEW_LIMIT=$$(checks_clock_slew_ns) $$(checks_sta) \
	  scripts/checks/clock_slew.tcl,$$(checks_dir)/clock_slew_$(1)_$(2).log,clock slew )
clock-slew: clock-slew-$(1)-$(2)
endef

# clock arrival spread and insertion delay over every register and memory clock pin
define checks_clock_skew
.PHONY: clock-skew-$(1)-$(2)
clock-skew-$(1)-$(2): $$(checks_kit)
	$$(call checks_run,$$(call checks_session,$(1),$(2)) CHECK_SKEW_LIMIT=$$(checks_clock_skew_ns) \
	  CHECK_LATENCY_LIMIT=$$(checks_clock_latency_ns) $$(checks_sta) scripts/checks/clock_skew.tcl,$$(checks_dir)/clock_skew_$(1)_$(2).log,clock arrival )
clock-skew: clock-skew-$(1)-$(2)
endef

# slow-corner setup of every memory's read paths
.PHONY: sram-paths
sram-paths: $(checks_kit)
	$(call checks_run,$(call checks_session,func,slow) $(checks_sta) scripts/checks/sram_paths.tcl,$(checks_dir)/sram_paths.log,memory read paths )

.PHONY: flat-timing clock-slew clock-skew
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call checks_flat_timing,$(mode),$(corner)))))
$(foreach mode,func shift,$(foreach corner,slow fast typ,$(eval $(call checks_clock_slew,$(mode),$(corner)))))
$(foreach corner,slow fast typ,$(eval $(call checks_clock_skew,func,$(corner))))

# timing of the paths across the partitions' edges, flat and on the partitions' timing views, for the integration
# notes: a report, not a check
checks_views_session = SIGNOFF_MODE=$(1) CHECK_CORNER=$(checks_corner_$(2)) \
  CHECK_LIBS="$(call checks_libs,$(2)) $(checks_partition_results)/pcc_engine_$(2).lib" CHECK_TOP=pcc_bank \
  CHECK_NETLISTS="$(checks_top_netlist)" CHECK_SPEF=$(checks_top_signoff)/parasitics/$(checks_corner_$(2)).spef \
  CHECK_PARTITION_SPEF= CHECK_PARTITIONS="$(checks_partitions)" CHECK_SDC=$(checks_top_sdc)
define checks_boundary_timing
.PHONY: boundary-timing-$(1)-$(2)
boundary-timing-$(1)-$(2): $$(checks_kit)
	$$(call checks_run,CHECK_SCOPE=flat $$(call checks_session,$(1),$(2)) $$(checks_sta) scripts/checks/boundary_timing.tcl,$$(checks_dir)/boundary_timing_flat_$(1)_$(2).log,paths across)
	$$(call checks_run,CHECK_SCOPE=views $$(call checks_views_session,$(1),$(2)) $$(checks_sta) scripts/checks/boundary_timing.tcl,$$(checks_dir)/boundary_timing_views_$(1)_$(2).log,paths across)
boundary-timing: boundary-timing-$(1)-$(2)
endef
.PHONY: boundary-timing
$(foreach corner,slow fast,$(eval $(call checks_boundary_timing,func,$(corner))))

# the bank's own timing views at its ports against flat timing, in each mode at every corner
# The view session times the view as the level above would, with the specification's port drivers and loads
# and the kit's derates, and writes its figures for the flat sessions of that corner.
checks_port_driver := sg13g2_buf_4
checks_port_load := 0.020
# margins that the integration notes state for the chip team, by port group and corner: the largest gap of builds
# r10 (commit c20bd8f; the resets build r12, commit d4f4d82), r17 (e4f72d8) and r18 (a84f557), rounded up to 10 ps,
# plus 0.10 ns for a new layout
checks_view_margins_slow := rx_in {setup 0.29 hold 0.56} rx_ready {late 0.18 early 0.10} ref_in {setup 0.31 hold 0.55} \
  ref_ready {late 0.15 early 0.10} res_out {late 0.24 early 0.10} res_ready {setup 0.41 hold 0.52} \
  ring_in {setup 0.15 hold 0.41} ring_out {late 0.20 early 0.10} scan_in {setup 0.41 hold 0.57} \
  scan_en {setup 0.53 hold 0.50} scan_ring {late 0.23 early 0.10} scan_out {late 0.24 early 0.10} \
  rst {setup 1.07 hold 1.42} ring_rst {setup 0.67 hold 0.33}
checks_view_margins_typ := rx_in {setup 0.26 hold 0.34} rx_ready {late 0.10 early 0.14} ref_in {setup 0.26 hold 0.33} \
  ref_ready {late 0.10 early 0.14} res_out {late 0.10 early 0.14} res_ready {setup 0.29 hold 0.33} \
  ring_in {setup 0.17 hold 0.26} ring_out {late 0.10 early 0.11} scan_in {setup 0.31 hold 0.35} \
  scan_en {setup 0.10 hold 0.38} scan_ring {late 0.14 early 0.10} scan_out {late 0.11 early 0.13} \
  rst {setup 0.53 hold 0.95} ring_rst {setup 0.36 hold 0.22}
checks_view_margins_fast := rx_in {setup 0.25 hold 0.22} rx_ready {late 0.10 early 0.18} ref_in {setup 0.25 hold 0.23} \
  ref_ready {late 0.10 early 0.18} res_out {late 0.10 early 0.20} res_ready {setup 0.24 hold 0.24} \
  ring_in {setup 0.19 hold 0.17} ring_out {late 0.10 early 0.16} scan_in {setup 0.25 hold 0.25} \
  scan_en {setup 0.10 hold 0.31} scan_ring {late 0.10 early 0.11} scan_out {late 0.10 early 0.19} \
  rst {setup 0.27 hold 0.68} ring_rst {setup 0.20 hold 0.15}
checks_bank_view = $(checks_top_results)/pcc_bank_$(1).lib
checks_bank_figures = $(checks_dir)/bank_views_view_$(1).txt
checks_bank_view_session = CHECK_SCOPE=view CHECK_CORNER=$(checks_corner_$(1)) CHECK_LIBS="$(call checks_libs,$(1))" \
  CHECK_VIEW=$(call checks_bank_view,$(2)) CHECK_VIEW_FIGURES=$(3) CHECK_WRAPPER=$(3:.txt=.v) \
  CHECK_DRIVER=$(checks_port_driver) CHECK_LOAD=$(checks_port_load) CHECK_DERATE=$(BUILD)/kit/ihp-sg13g2/derate.tcl
define checks_bank_view_figures
.PHONY: bank-views-view-$(1)
bank-views-view-$(1): $$(checks_kit) $$(bank_views)
	@rm -f $$(call checks_bank_figures,$(1))
	$$(call checks_run,$$(call checks_bank_view_session,$(1),$(1),$$(call checks_bank_figures,$(1))) $$(checks_sta) \
	  scripts/checks/bank_views.tcl,$$(checks_dir)/bank_views_view_$(1).log,view figures)
endef
define checks_bank_views
.PHONY: bank-views-$(1)-$(2)
bank-views-$(1)-$(2): bank-views-view-$(2)
	$$(call checks_run,CHECK_SCOPE=flat $$(call checks_session,$(1),$(2)) CHECK_VIEW_FIGURES=$$(call checks_bank_figures,$(2)) \
	  CHECK_VIEW_MARGINS="$$(checks_view_margins_$(2))" $$(checks_sta) scripts/checks/bank_views.tcl,$$(checks_dir)/bank_views_$(1)_$(2).log,bank views)
bank-views: bank-views-$(1)-$(2)
endef
.PHONY: bank-views
$(foreach corner,slow typ fast,$(eval $(call checks_bank_view_figures,$(corner))))
$(foreach mode,func shift,$(foreach corner,slow typ fast,$(eval $(call checks_bank_views,$(mode),$(corner)))))

# the fast corner's view read against slow timing, so that every output leaves later than the view says, and a view
# without the removal arc of rst_n, which shift must find untimed
.PHONY: bank-views-test
bank-views-test: $(checks_kit) $(bank_views)
	@rm -f $(checks_dir)/bank_views_test.txt
	$(call checks_run,$(call checks_bank_view_session,slow,fast,$(checks_dir)/bank_views_test.txt) $(checks_sta) \
	  scripts/checks/bank_views.tcl,$(checks_dir)/bank_views_test_view.log,view figures)
	$(call checks_expect_failure,$(call checks_session_inputs,slow) $(checks_dir)/bank_views_test.txt,CHECK_SCOPE=flat \
	  $(call checks_session,func,slow) CHECK_VIEW_FIGURES=$(checks_dir)/bank_views_test.txt \
	  CHECK_VIEW_MARGINS="$(checks_view_margins_slow)" $(checks_sta) scripts/checks/bank_views.tcl,$(checks_dir)/bank_views_test.log,^res_out *late .*FAIL)
	python3 tests/cases/checks_bank_views_no_removal.py $(call checks_bank_view,slow) $(checks_dir)/bank_views_test_reset.lib
	@rm -f $(checks_dir)/bank_views_test_reset.txt
	$(call checks_run,$(call checks_bank_view_session,slow,slow,$(checks_dir)/bank_views_test_reset.txt) \
	  CHECK_VIEW=$(checks_dir)/bank_views_test_reset.lib $(checks_sta) \
	  scripts/checks/bank_views.tcl,$(checks_dir)/bank_views_test_reset_view.log,view figures)
	$(call checks_expect_failure,$(call checks_session_inputs,slow) $(checks_dir)/bank_views_test_reset.txt,CHECK_SCOPE=flat \
	  $(call checks_session,shift,slow) CHECK_VIEW_FIGURES=$(checks_dir)/bank_views_test_reset.txt \
	  CHECK_VIEW_MARGINS="$(checks_view_margins_slow)" $(checks_sta) scripts/checks/bank_views.tcl,$(checks_dir)/bank_views_test_reset.log,^rst *hold .*FAIL)

# a fast view written afresh, with the setup arc of ring_rst_n altered, which the derate session must refuse
checks_derates_test_dir := $(checks_dir)/bank_view_derates_test
checks_derates_test_view := $(checks_derates_test_dir)/pcc_bank_fast.lib
checks_derates_test_session = $(call bank_view_session,fast,$(1),$(2)) RESULTS_DIR=$(abspath $(checks_derates_test_dir)) \
  LOG_DIR=$(abspath $(checks_derates_test_dir))
.PHONY: bank-view-derates-test
bank-view-derates-test: $(checks_kit)
	@test -s $(checks_top_odb) || { echo "$@: input $(checks_top_odb) is missing"; exit 1; }
	rm -rf $(checks_derates_test_dir)
	mkdir -p $(checks_derates_test_dir)
	ln -s $(abspath $(checks_top_odb)) $(checks_derates_test_dir)/6_final.odb
	$(call checks_derates_test_session,write_views.tcl,views_fast) > /dev/null || \
	  { tail -n 25 $(checks_derates_test_dir)/views_fast.log; exit 1; }
	sed '/pin("ring_rst_n")/,/pin("rst_n")/{/setup_rising/,/values/s/values("[^"]*")/values("9.99999")/}' \
	  $(checks_derates_test_view) > $(checks_derates_test_dir)/altered.lib
	test "$$(diff $(checks_derates_test_view) $(checks_derates_test_dir)/altered.lib | grep -c '^>')" = 1
	$(call checks_expect_failure,$(checks_derates_test_dir)/altered.lib,$(call checks_derates_test_session,view_check_derates.tcl,view_derates_fast) \
	  VIEW_LIB=$(abspath $(checks_derates_test_dir)/altered.lib),$(checks_derates_test_dir)/check.log,^mismatch ring_rst_n ring_clk setup_rising rise view 9.99999)

# a setup margin that leaves every path at least 11 ns short
.PHONY: flat-timing-test
flat-timing-test: $(checks_kit)
	$(call checks_expect_failure,$(call checks_session_inputs,slow),$(call checks_session,func,slow) \
	  CHECK_SDC=tests/cases/checks_flat_timing_margin.sdc CHECK_LEVEL_SDC=$(checks_level_sdc) $(checks_sta) \
	  scripts/checks/flat_timing.tcl,$(checks_dir)/flat_timing_test.log,^setup *-[1-9][0-9]\.[0-9]* .*FAIL)

# the same margin fails every memory's read paths
.PHONY: sram-paths-test
sram-paths-test: $(checks_kit)
	$(call checks_expect_failure,$(call checks_session_inputs,slow),$(call checks_session,func,slow) \
	  CHECK_SDC=tests/cases/checks_flat_timing_margin.sdc CHECK_LEVEL_SDC=$(checks_level_sdc) $(checks_sta) \
	  scripts/checks/sram_paths.tcl,$(checks_dir)/sram_paths_test.log,^[^ ]*u_macro *-[0-9.]* .*FAIL)

# a clock port driven with a slow edge, and 1 pF on a leaf net of u_engine3's tree
# The port case alone would pass a check that read no pin behind the port.
.PHONY: clock-slew-test
clock-slew-test: $(checks_kit)
	$(call checks_expect_failure,$(call checks_session_inputs,slow),$(call checks_session,func,slow) \
	  CHECK_SDC=tests/cases/checks_clock_slew_edge.sdc CHECK_LEVEL_SDC=$(checks_level_sdc) \
	  CHECK_SLEW_LIMIT=$(checks_clock_slew_ns) $(checks_sta) scripts/checks/clock_slew.tcl,$(checks_dir)/clock_slew_test.log,^over .*(port))
	$(call checks_expect_failure,$(call checks_session_inputs,slow),$(call checks_session,func,slow) \
	  CHECK_SDC=tests/cases/checks_clock_slew_load.sdc CHECK_LEVEL_SDC=$(checks_level_sdc) \
	  CHECK_SLEW_LIMIT=$(checks_clock_slew_ns) $(checks_sta) scripts/checks/clock_slew.tcl,$(checks_dir)/clock_slew_tree_test.log,^over .* u_engine3/u_accumulator/residual.*/CLK (register))

# a clock tree three times slower
.PHONY: clock-skew-test
clock-skew-test: $(checks_kit)
	$(call checks_expect_failure,$(call checks_session_inputs,slow),$(call checks_session,func,slow) \
	  CHECK_SDC=tests/cases/checks_clock_skew_derate.sdc CHECK_LEVEL_SDC=$(checks_level_sdc) \
	  CHECK_SKEW_LIMIT=$(checks_clock_skew_ns) CHECK_LATENCY_LIMIT=$(checks_clock_latency_ns) $(checks_sta) \
	  scripts/checks/clock_skew.tcl,$(checks_dir)/clock_skew_test.log,^core_clk .*FAIL.*arrival)

# layouts read in OpenROAD, or in its Python for the figures of area and current
checks_openroad := timeout $(checks_timeout) openroad -exit -no_init -no_splash -threads 1
checks_python := timeout $(checks_timeout) openroad -python -exit -no_splash -threads 1

# utilization and plain channels of each final layout
# The floorplan check in CI reads only placed layouts: it stops at the first routed wire.
define checks_utilization
.PHONY: utilization-$(1)
utilization-$(1):
	$$(call checks_run,CHECK_ODB=$(2) CHECK_UTILIZATION_TARGET=$(3) CHECK_CHANNEL_LIMIT=$$(checks_channel_um) \
	  $$(checks_python) scripts/checks/utilization.py,$$(checks_dir)/utilization_$(1).log,utilization )
utilization: utilization-$(1)
endef

# supply current density of each level against the technology's limits, from sign-off's current files
checks_supplies := VDD VSS
define checks_current_density
.PHONY: current-density-$(1)
current-density-$(1):
	$$(call checks_run,CHECK_ODB=$(2) CHECK_TECH_LEF=$$(checks_tech_lef) CHECK_CURRENT_FACTOR=$$(checks_current_share) \
	  CHECK_CURRENT_FILES="$$(foreach net,$$(checks_supplies),$(3)/ir/$$(net).current.csv)" $$(checks_python) \
	  scripts/checks/current_density.py,$$(checks_dir)/current_density_$(1).log,supply current density )
current-density: current-density-$(1)
endef

# clock trunk nets of each level: the report for the hand-off and its verdict
# Wires on other layers are allowed as access to a pin of the net, within checks_pin_access_um of it.
checks_pin_access_um := 1.0
define checks_trunk_report
.PHONY: trunk-report-$(1)
trunk-report-$(1): $$(checks_kit)
	$$(call checks_run,CHECK_ODB=$(2) CHECK_LIBS="$(3)" CHECK_SDC=$(4) CHECK_PIN_ACCESS=$$(checks_pin_access_um) \
	  CHECK_REPORT=$$(checks_dir)/trunk_report_$(1).txt $$(checks_openroad) scripts/checks/trunk_report.tcl,$$(checks_dir)/trunk_report_$(1).log,clock trunk )
trunk-report: trunk-report-$(1)
endef

.PHONY: utilization current-density trunk-report
# floorplan and scan targets held on each final layout, as CI holds the placed partition
define checks_floorplan_final
.PHONY: floorplan-final-$(1)
floorplan-final-$(1):
	$$(call checks_run,CHECK_LEVEL=$(1) CHECK_ODB=$(2) $$(checks_openroad) scripts/check_floorplan.tcl,$$(checks_dir)/floorplan_final_$(1).log,ok    die area )
floorplan-final: floorplan-final-$(1)
endef

$(eval $(call checks_floorplan_final,pcc_engine,$(checks_partition_odb)))
$(eval $(call checks_floorplan_final,pcc_bank,$(checks_top_odb)))
$(eval $(call checks_utilization,pcc_engine,$(checks_partition_odb),$(checks_utilization_partition)))
$(eval $(call checks_utilization,pcc_bank,$(checks_top_odb),$(checks_utilization_top)))
$(eval $(call checks_current_density,pcc_engine,$(checks_partition_odb),$(checks_partition_signoff)))
$(eval $(call checks_current_density,pcc_bank,$(checks_top_odb),$(checks_top_signoff)))
$(eval $(call checks_trunk_report,pcc_engine,$(checks_partition_odb),$(call checks_libs,slow),$(checks_partition_sdc)))
$(eval $(call checks_trunk_report,pcc_bank,$(checks_top_odb),$(call checks_libs,slow) $(checks_partition_lib),$(checks_top_sdc)))

# antenna ratios of each final layout, read from its GDS with the metal and gates inside the SRAMs and partitions
# The router's check reads abstracts, which leave out an SRAM's own wire and carry no figures for a partition.
# The deck counts a diode or driver only from the metal that joins it; the kit's own deck counts one that only
# a higher metal joins, and passes a gate that was unprotected while its lower metal was etched.
checks_antenna_dir := $(checks_dir)/antenna
define checks_antenna
.PHONY: antenna-$(1)
antenna-$(1):
	$$(call checks_run,CHECK_TIMEOUT=$$(checks_timeout) CHECK_ODB=$(3) CHECK_PARTITION_ODB=$(4) \
	  bash scripts/checks/antenna.sh $(2) $(1) $$(checks_antenna_dir) $$(NUM_CORES),$$(checks_antenna_dir)/$(1).log,antenna $(1): )
antenna: antenna-$(1)
endef

.PHONY: antenna
$(eval $(call checks_antenna,pcc_engine,$(checks_partition_results)/6_final.gds,$(checks_partition_odb),))
$(eval $(call checks_antenna,pcc_bank,$(checks_top_results)/6_final.gds,$(checks_top_odb),$(checks_partition_odb)))

# a gate on a Metal1 plate with no diode, and with a diode that only Metal2 joins, must fail the antenna check;
# with the diode joined on Metal1 it must pass
checks_antenna_test_dir := $(checks_dir)/antenna_test
checks_antenna_case = bash scripts/checks/antenna.sh $(checks_antenna_test_dir)/$(1).gds antenna_case \
  $(checks_antenna_test_dir)/$(1) 1
.PHONY: antenna-test
antenna-test:
	rm -rf $(checks_antenna_test_dir)
	python3 tests/cases/checks_antenna_cases.py $(checks_antenna_test_dir)
	$(call checks_expect_failure,$(checks_antenna_test_dir)/unprotected.gds,$(call checks_antenna_case,unprotected), \
	  $(checks_antenna_test_dir)/unprotected.log,first Ant.b_Metal1 *ratio *500.0)
	$(call checks_expect_failure,$(checks_antenna_test_dir)/late_diode.gds,$(call checks_antenna_case,late_diode), \
	  $(checks_antenna_test_dir)/late_diode.log,first Ant.b_Metal1 *ratio *500.0)
	$(call checks_run,$(call checks_antenna_case,protected),$(checks_antenna_test_dir)/protected.log,antenna antenna_case: )

# rows taken out across the middle of the partition's core
.PHONY: utilization-test
utilization-test:
	$(call checks_expect_failure,$(checks_partition_odb),CHECK_ODB=$(checks_partition_odb) \
	  CHECK_UTILIZATION_TARGET=$(checks_utilization_partition) \
	  CHECK_CHANNEL_LIMIT=$(checks_channel_um) CHECK_EDIT=tests/cases/checks_utilization_rows_removed.py $(checks_python) \
	  scripts/checks/utilization.py,$(checks_dir)/utilization_test.log,^plain channels .*FAIL)

# 50 mA in a supply wire of the partition
.PHONY: current-density-test
current-density-test:
	$(call checks_expect_failure,$(checks_partition_odb),CHECK_ODB=$(checks_partition_odb) CHECK_TECH_LEF=$(checks_tech_lef) \
	  CHECK_CURRENT_FACTOR=$(checks_current_share) CHECK_CURRENT_FILES=tests/cases/checks_current_over.VDD.current.csv \
	  $(checks_python) scripts/checks/current_density.py,$(checks_dir)/current_density_test.log,^over )

# the partition's trunk nets without their non-default rule
.PHONY: trunk-report-test
trunk-report-test: $(checks_kit)
	$(call checks_expect_failure,$(checks_partition_odb),CHECK_ODB=$(checks_partition_odb) CHECK_LIBS="$(call checks_libs,slow)" \
	  CHECK_SDC=$(checks_partition_sdc) CHECK_PIN_ACCESS=$(checks_pin_access_um) CHECK_EDIT=tests/cases/checks_trunk_no_rule.tcl \
	  CHECK_REPORT=$(checks_dir)/trunk_report_test.txt $(checks_openroad) scripts/checks/trunk_report.tcl,$(checks_dir)/trunk_report_test.log,no non-default rule)

# a wire of another net 0.25 um beside a trunk wire of the partition, which the default spacing allows
# The planted wire is looked for in the report's full list, so that the test does not rest on the real layout being clean.
checks_clearance_log := $(checks_dir)/trunk_clearance_test.log
checks_clearance_report := $(checks_dir)/trunk_clearance_test.txt
.PHONY: trunk-clearance-test
trunk-clearance-test: $(checks_kit)
	@mkdir -p $(checks_dir)
	@test -s $(checks_partition_odb) || { echo "$@: input $(checks_partition_odb) is missing"; exit 1; }
	@rm -f $(checks_clearance_report)
	@if CHECK_ODB=$(checks_partition_odb) CHECK_LIBS="$(call checks_libs,slow)" CHECK_SDC=$(checks_partition_sdc) \
	  CHECK_PIN_ACCESS=$(checks_pin_access_um) CHECK_EDIT=tests/cases/checks_trunk_clearance.tcl \
	  CHECK_REPORT=$(checks_clearance_report) $(checks_openroad) scripts/checks/trunk_report.tcl > $(checks_clearance_log) 2>&1; \
	  then tail -n 25 $(checks_clearance_log); echo "$@: FAIL, the check passed its bad input"; exit 1; fi
	@grep -q '^Metal4 *0\.250 *0\.420 .* signal wire *clearance_probe$$' $(checks_clearance_report) || \
	  { tail -n 25 $(checks_clearance_log); echo "$@: FAIL, the check failed for another reason"; exit 1; }
	@grep -m 3 'clearance_probe$$' $(checks_clearance_report)
	@echo "$@: pass, the check failed on its bad input ($(checks_clearance_report))"

# every check, and every check's own test
.PHONY: checks checks-test
checks: flat-timing sram-paths clock-slew clock-skew utilization current-density trunk-report floorplan-final bank-views \
  antenna
checks-test: flat-timing-test sram-paths-test clock-slew-test clock-skew-test utilization-test current-density-test trunk-report-test \
  trunk-clearance-test bank-views-test bank-view-derates-test antenna-test
