#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-clean}
out=$root/build/sim/four_state/$mode
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

command -v iverilog > /dev/null || { echo "iverilog not found"; exit 2; }
rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl"

# Icarus 13 takes no variable index into a packed array followed by a part-select in a procedural loop
# (pcc_engine_accumulator, product[l][...]), so the copy reads the lanes from a flat vector instead.
accumulator=$out/rtl/engine/pcc_engine_accumulator.sv
sed -i -e 's/product\[l\]\[2\*PRODUCT_W-1:PRODUCT_W\]/product_flat[2*PRODUCT_W*l+PRODUCT_W +: PRODUCT_W]/' \
  -e 's/product\[l\]\[PRODUCT_W-1:0\]/product_flat[2*PRODUCT_W*l +: PRODUCT_W]/' \
  -e 's/^  logic first;$/  logic first;\n  logic [LANES*2*PRODUCT_W-1:0] product_flat;\n\n  assign product_flat = product;/' \
  "$accumulator"
if [ "$(grep -c 'product_flat\[' "$accumulator")" != 2 ] || grep -q 'product\[l\]' "$accumulator"; then
  echo "the lane sum of pcc_engine_accumulator has changed; update the rewrite in $0"
  exit 2
fi

# the bad-input mode leaves one control flop without its reset, and must fail
case $mode in
  clean) ;;
  no_reset)
    patch -s -d "$out" -p1 < "$root/tests/cases/four_state_no_reset.patch" || { echo "patch failed"; exit 2; } ;;
  *)
    echo "usage: $0 [clean|no_reset]"
    exit 2 ;;
esac

rtl=$out/rtl
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s pcc_bank_four_state_tb \
  "$rtl/pcc_pkg.sv" "$rtl"/common/*.sv "$rtl"/engine/*.sv "$rtl"/bank/*.sv \
  "$root/tests/four_state/pcc_bank_four_state_tb.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -l "$cells/sg13g2_stdcell.v" -l "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 \
  || { grep -E ": (error|internal error|sorry)" "$out/build.log" | grep -v "constant selects\|ifnone" | head -20; exit 2; }

# exit status 1 is a failed check, 2 a run that could not be made
timeout 600 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
grep -E "^(FAIL|FOUR-STATE|receive|outputs|unknown)" "$out/sim.log" | head -30
if grep -q "^FOUR-STATE PASS" "$out/sim.log"; then
  exit 0
elif grep -q "^FOUR-STATE FAIL" "$out/sim.log"; then
  exit 1
fi
echo "the simulation ended without a verdict ($out/sim.log)"
exit 2
