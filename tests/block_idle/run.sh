#!/bin/bash
# usage: run.sh [BOUND] [FIRST_SEED LAST_SEED]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bound=${1:-4}
first=${2:-1}
last=${3:-12}
out=$root/build/sim/block_idle/bound_$bound
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=${BLOCK_IDLE_JOBS:-4}

command -v verilator > /dev/null || { echo "verilator not found"; exit 2; }
test -s "$root/tb/pcc_bank_tb.sv" || { echo "tb/pcc_bank_tb.sv is missing"; exit 2; }
rm -rf "$out"
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --timescale 1ns/1ps -Mdir "$out/obj" --top-module pcc_bank_tb -o pcc_bank_tb \
  "$root/rtl/pcc_pkg.sv" "$root"/rtl/common/*.sv "$root"/rtl/engine/*.sv "$root"/rtl/bank/*.sv \
  "$root/tb/pcc_bank_tb.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$out/build.log"; exit 2; }

# the bench reads its cases relative to the checkout
cd "$root"
for seed in $(seq "$first" "$last"); do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  ( timeout 1800 "$out/obj/pcc_bank_tb" +case=aligned "+seed=$seed" > "$out/aligned_$seed.log" 2>&1
    echo $? > "$out/aligned_$seed.status" ) &
done
wait

# exit status 1 is a block over the bound, 2 a run that could not be made or judged
status=0
worst=0
for seed in $(seq "$first" "$last"); do
  log=$out/aligned_$seed.log
  figure=$(sed -n 's/^FIGURE block_idle \([0-9][0-9]*\)$/\1/p' "$log")
  if [ "$(grep -c "^BENCH PASS$" "$log")" != 1 ] || [ "$(echo "$figure" | grep -c .)" != 1 ]; then
    echo "seed $seed: no verdict or no block_idle figure (exit $(cat "$out/aligned_$seed.status"), $log)"
    [ $status = 1 ] || status=2
    continue
  fi
  [ "$figure" -gt "$worst" ] && worst=$figure
  if [ "$figure" -gt "$bound" ]; then
    echo "seed $seed: FAIL, most $figure idle cycles after a block, over $bound"
    grep -m 3 "over the idle bound" "$log" | sed "s/^/seed $seed: /"
    status=1
  else
    echo "seed $seed: pass, most $figure"
  fi
done
echo "block_idle over aligned at seeds $first to $last: most $worst, bound $bound"
exit $status
