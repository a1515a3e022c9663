#!/bin/bash
# bench of pcc_bank on a source tree: run.sh SOURCE OUT RUN...
# SOURCE holds rtl/, tb/ and tests/cases/; each RUN is a case name with its plusargs, as one word list
set -uo pipefail

source_dir=$(cd "$1" && pwd)
out=$2
shift 2
runs=("$@")
jobs=${ECO_JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$source_dir/rtl

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
for run in "${runs[@]}"; do
  set -- $run
  for input in "$source_dir/tests/cases/$1.stim" "$source_dir/tests/cases/$1.exp"; do
    test -s "$input" || { echo "$input is missing"; exit 2; }
  done
done

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --timescale 1ns/1ps -Mdir "$out/obj" --top-module pcc_bank_tb -o pcc_bank_tb \
  "$rtl/pcc_pkg.sv" "$rtl"/common/*.sv "$rtl"/engine/*.sv "$rtl"/bank/*.sv "$source_dir/tb/pcc_bank_tb.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$out/build.log"; exit 2; }

# A run passes when its last line before Verilator's report is BENCH PASS and it printed no failure, so that
# a run cut short fails.
status=0
for run in "${runs[@]}"; do
  set -- $run
  log=$out/$(echo "$*" | tr -c 'a-z0-9_\n' '_').log
  (cd "$source_dir" && timeout 900 "$out/obj/pcc_bank_tb" "+case=$1" "${@:2}" +period_ns=8.695) > "$log" 2>&1
  grep -E "^(FAIL|FIGURE|residuals|%Error)" "$log" | head -8
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "^(FAIL|BENCH FAIL|%Error)|Assertion failed" "$log"; then
    echo "$run: pass"
  else
    echo "$run: FAIL ($log)"
    status=1
  fi
done
exit $status
