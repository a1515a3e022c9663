# four-state and scan shift simulations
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

# the top without its lockup latch, and with one chain link cut, must fail the check
scan-shift-test:
	status=0; tests/scan_shift/run.sh $(ENGINE_ODB) $(BANK_ODB) no_lockup || status=$$?; test $$status -eq 1
	status=0; tests/scan_shift/run.sh $(ENGINE_ODB) $(BANK_ODB) broken_link || status=$$?; test $$status -eq 1
