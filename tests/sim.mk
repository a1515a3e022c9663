# four-state, scan shift and counter saturation simulations
ENGINE_ODB ?= $(BUILD)/pcc_engine/results/ihp-sg13g2/pcc_engine/base/3_place.odb
BANK_ODB ?= $(BUILD)/pcc_bank/results/ihp-sg13g2/pcc_bank/base/3_place.odb

.PHONY: four-state four-state-test scan-shift scan-shift-test

four-state:
	tests/four_state/run.sh

# a control flop without its reset must fail the check, with res_valid unknown
four-state-test:
	status=0; tests/four_state/run.sh no_reset || status=$$?; test $$status -eq 1
	grep -q "^unknown: res_valid " $(BUILD)/sim/four_state/no_reset/sim.log

scan-shift:
	tests/scan_shift/run.sh $(ENGINE_ODB) $(BANK_ODB)

# Each bad input must fail the check where it shows. The top without its lockup latch loses bits of chain 17 only with
# the ring clock behind, and a chain link cut is found in the netlist before any simulation. A partition whose reset
# bypass passes 1 fails only the rst_n sequences, which are checked with the clocks in phase, and one whose state_pending
# flop has lost its reset is found by its register type.
scan_shift_out := $(BUILD)/sim/scan_shift
scan-shift-test:
	status=0; tests/scan_shift/run.sh $(ENGINE_ODB) $(BANK_ODB) no_lockup || status=$$?; test $$status -eq 1
	grep -q "^chain 17: .* [1-9][0-9]* wrong" $(scan_shift_out)/no_lockup/sim_lag.log
	status=0; tests/scan_shift/run.sh $(ENGINE_ODB) $(BANK_ODB) broken_link || status=$$?; test $$status -eq 1
	grep -q "^scan chain fault: .* leads to 2 places" $(scan_shift_out)/broken_link/chains.log
	status=0; tests/scan_shift/run.sh $(ENGINE_ODB) $(BANK_ODB) bypass_inactive || status=$$?; test $$status -eq 1
	test "$$(grep -c "^chain .* 0 wrong$$" $(scan_shift_out)/bypass_inactive/sim_phase.log)" = 18
	grep -q "^reset rst_n: .* [1-9][0-9]* chains wrong" $(scan_shift_out)/bypass_inactive/sim_phase.log
	grep -q "^reset ring_rst_n: .* 0 chains wrong" $(scan_shift_out)/bypass_inactive/sim_phase.log
	grep -q "^reset both: .* [1-9][0-9]* chains wrong" $(scan_shift_out)/bypass_inactive/sim_phase.log
	status=0; tests/scan_shift/run.sh $(ENGINE_ODB) $(BANK_ODB) lost_reset || status=$$?; test $$status -eq 1
	grep -q "disagrees with the register type" $(scan_shift_out)/lost_reset/chains.log

# the bench's longest case on RTL, outside sign-off's bench list: BREACH, ERR_PAIR and ERR_START past 0xFFFF
sim_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sim_cells := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sim_counters_rtl := rtl
sim_counters_out := $(BUILD)/sim/counters/rtl
sim_counters_cases := tests/cases/counters.stim tests/cases/counters.exp

# engine-level test of two chained partitions against the model, at both lane counts, and the engine's lint
.PHONY: engine-test
engine-test:
	tests/engine/lint.sh
	tests/engine/run.sh
	tests/engine/run.sh lanes1

.PHONY: sim-counters sim-counters-test

# The log must hold one BENCH PASS, every expected residual matched and a ring access for every register line, so
# that a run cut short cannot pass.
sim-counters:
	@for input in $(sim_counters_cases) tb/pcc_bank_tb.sv; do test -s $$input || { echo "$$input is missing"; exit 2; }; done
	rm -rf $(sim_counters_out)
	mkdir -p $(sim_counters_out)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps \
	  -Mdir $(sim_counters_out)/obj --top-module pcc_bank_tb -o pcc_bank_tb \
	  $(sim_counters_rtl)/pcc_pkg.sv $(sim_counters_rtl)/common/*.sv $(sim_counters_rtl)/engine/*.sv \
	  $(sim_counters_rtl)/bank/*.sv tb/pcc_bank_tb.sv \
	  $(sim_sram)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(sim_sram)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	  $(sim_sram)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(sim_sram)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(sim_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -v $(sim_cells)/sg13g2_stdcell.v -v $(sim_cells)/sg13g2_udp.v > $(sim_counters_out)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(sim_counters_out)/build.log; exit 2; }
	timeout 900 $(sim_counters_out)/obj/pcc_bank_tb +case=counters > $(sim_counters_out)/sim.log 2>&1 || true
	@grep -E "^(FAIL|case|residuals|ring accesses|core cycles|BENCH|%Error)" $(sim_counters_out)/sim.log | head -30
	@log=$(sim_counters_out)/sim.log; \
	  expected=$$(grep -c "^E " tests/cases/counters.exp); \
	  accesses=$$(grep -c "^[WQ] " tests/cases/counters.stim); \
	  test "$$(grep -c "^BENCH PASS$$" $$log)" = 1 || { echo "sim-counters: FAIL, no single BENCH PASS ($$log)"; exit 1; }; \
	  ! grep -q -E "^BENCH FAIL|^FAIL|%Error|Assertion failed" $$log || { echo "sim-counters: FAIL ($$log)"; exit 1; }; \
	  grep -q "^residuals matched $$expected, dropped at core resets 0, mismatched 0," $$log \
	    || { echo "sim-counters: FAIL, $$expected residuals expected ($$log)"; exit 1; }; \
	  made=$$(sed -n "s/^ring accesses \([0-9]*\) (error responses 0),.*/\1/p" $$log); \
	  test -n "$$made" && test "$$made" -ge "$$accesses" \
	    || { echo "sim-counters: FAIL, at least $$accesses ring accesses expected ($$log)"; exit 1; }
	@echo "sim-counters: pass ($(sim_counters_out)/sim.log)"

# ERR_PAIR wrapping past 0xFFFF instead of saturating must fail the run at its first read of the count
sim_counters_wrapping := $(BUILD)/sim/counters/wrapping
sim-counters-test:
	rm -rf $(sim_counters_wrapping)
	mkdir -p $(sim_counters_wrapping)
	cp -r rtl $(sim_counters_wrapping)/rtl
	sed -i "s/error_pair <= 16'hFFFF;/error_pair <= error_pair_sum[15:0];/" $(sim_counters_wrapping)/rtl/bank/pcc_registers.sv
	! grep -q "error_pair <= 16'hFFFF;" $(sim_counters_wrapping)/rtl/bank/pcc_registers.sv
	$(call checks_expect_failure,$(sim_counters_cases),$(MAKE) --no-print-directory sim-counters \
	  sim_counters_rtl=$(sim_counters_wrapping)/rtl sim_counters_out=$(sim_counters_wrapping)/run,$(sim_counters_wrapping)/test.log,^FAIL cycle [0-9]*: line [0-9]*: Q 0003 got response .* expected ffff)

# each block's loop-state write-back against its last residual on res_, in every case of the bench
.PHONY: writeback-lag writeback-lag-test
writeback-lag:
	tests/writeback_lag/run.sh

# a bound of 0 cycles for pairs 12 to 23 must fail the aligned case, in which the bench itself passes
writeback-lag-test:
	status=0; tests/writeback_lag/run.sh low_bound || status=$$?; test $$status -eq 1
	grep -q "^ERROR writeback_lag .* over the bound of 0 for pairs 12 to 23$$" $(BUILD)/sim/writeback_lag/low_bound/aligned.log
	grep -q "^BENCH PASS$$" $(BUILD)/sim/writeback_lag/low_bound/aligned.log

# sign-off's bench judges the idle bound at seed 1; this runs aligned at seeds 1 to 12
.PHONY: block-idle block-idle-test
block-idle:
	tests/block_idle/run.sh 4 1 12

# a bound of 0 must fail seed 1, whose most is 1
block-idle-test:
	mkdir -p $(BUILD)
	status=0; tests/block_idle/run.sh 0 1 1 > $(BUILD)/block_idle_test.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q "^seed 1: FAIL, most [1-9][0-9]* idle cycles after a block, over 0$$" $(BUILD)/block_idle_test.log

# the scheduler alone: the waiting pair's turn as scan candidate, a sample offered while a full set of slots frees
# one, and the header credits that the waiting pair's engine frees
.PHONY: scheduler-slots
scheduler-slots:
	tests/scheduler/run.sh
