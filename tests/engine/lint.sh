#!/bin/bash
# lint of pcc_engine for both lane counts, elaboration in yosys with the
# macros as black boxes; "lint.sh cells" adds a quick synthesis cell count
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/engine_rtl/lint
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
rm -rf "$out"
mkdir -p "$out/lanes1"
cp -r "$root"/rtl/pcc_pkg.sv "$root"/rtl/common "$root"/rtl/engine "$out/lanes1/"
sed -i 's/localparam int LANES = 2;/localparam int LANES = 1;/' "$out/lanes1/engine/pcc_engine.sv"
grep -q "localparam int LANES = 1;" "$out/lanes1/engine/pcc_engine.sv" || { echo "LANES not found"; exit 1; }

status=0
for lanes in 2 1; do
  rtl=$root/rtl
  [ "$lanes" = 1 ] && rtl=$out/lanes1
  if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL "$root/tests/engine/lint.vlt" \
       "$rtl/pcc_pkg.sv" "$rtl"/common/*.sv "$rtl"/engine/*.sv \
       "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
       "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
       --top-module pcc_engine > "$out/verilator_lanes$lanes.log" 2>&1; then
    echo "verilator lint, LANES = $lanes: clean"
  else
    grep -E "^%(Warning|Error)" "$out/verilator_lanes$lanes.log" | head -20
    echo "verilator lint, LANES = $lanes: FAIL"
    status=1
  fi

  synth=""
  [ "${1:-}" = cells ] && synth="chformal -remove; synth -flatten -top pcc_engine; abc; tee -o $out/cells_lanes$lanes.stat stat"
  if yosys -q -l "$out/yosys_lanes$lanes.log" -p "
      read_verilog -lib -DFUNCTIONAL $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
      read_liberty -lib $liberty
      read_slang $rtl/pcc_pkg.sv $rtl/common/pcc_clock_gate.sv $rtl/common/pcc_reset_sync.sv \
        $rtl/common/pcc_sram_2p_256x32.sv $rtl/common/pcc_sram_2p_512x32.sv $(echo "$rtl"/engine/*.sv) --top pcc_engine
      hierarchy -check -top pcc_engine
      $synth" > /dev/null 2>&1; then
    echo "yosys elaboration, LANES = $lanes: done"
    [ -n "$synth" ] && echo "  $(grep -E '^ +[0-9]+ cells$' "$out/cells_lanes$lanes.stat" | head -1 | xargs) after synth -flatten; abc"
  else
    grep -i error "$out/yosys_lanes$lanes.log" | head -5
    echo "yosys elaboration, LANES = $lanes: FAIL"
    status=1
  fi
done
exit $status
