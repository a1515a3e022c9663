#!/bin/bash
# engine-level check: two chained pcc_engine copies against the model;
# "run.sh lanes1" runs the same cases on a copy of the RTL with LANES = 1
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/engine_rtl
rtl=$root/rtl
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

if [ "${1:-}" = lanes1 ]; then
  out=$root/build/engine_rtl/lanes1
  rtl=$out/rtl
  rm -rf "$rtl"
  mkdir -p "$rtl"
  cp -r "$root"/rtl/pcc_pkg.sv "$root"/rtl/common "$root"/rtl/engine "$rtl"/
  sed -i 's/localparam int LANES = 2;/localparam int LANES = 1;/' "$rtl/engine/pcc_engine.sv"
  grep -q "localparam int LANES = 1;" "$rtl/engine/pcc_engine.sv" || { echo "LANES not found"; exit 1; }
fi
mkdir -p "$out"

python3 "$root/tests/engine/engine_case.py" saturate "$out/saturate" --blocks 3
python3 "$root/tests/engine/engine_case.py" moves "$out/moves"
python3 "$root/tests/engine/engine_case.py" extreme "$out/extreme"
python3 "$root/tests/engine/engine_case.py" rearm "$out/rearm"
python3 "$root/tests/engine/engine_case.py" rearm "$out/rearm_prompt" --prompt

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps \
  -Mdir "$out/obj" --top-module pcc_engine_tb -o pcc_engine_tb \
  "$rtl/pcc_pkg.sv" "$rtl"/common/*.sv "$rtl"/engine/*.sv "$root/tests/engine/pcc_engine_tb.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

status=0
# the credit-limited runs time a pass start so that the first read after a
# move to an earlier window meets the write-back of the previous pass
# rearm holds each jumped sample until the first residual of the block that starts at it, so that
# the first pass runs on the old samples, and rearm_prompt sends the sample at once
for run in "saturate" "moves" "extreme" "rearm" "saturate +stall" "moves +stall" "rearm +stall" "rearm_prompt" \
           "moves +credits=2 +grant_lag=1" "moves +credits=2 +grant_lag=7" "moves +credits=3 +grant_lag=17"; do
  set -- $run
  case_name=$1
  shift
  log=$out/$(echo "$case_name $*" | tr -c 'a-z0-9\n' '_').log
  timeout 600 "$out/obj/pcc_engine_tb" "+case=$out/$case_name" "$@" > "$log" 2>&1 || true
  grep -E "^(ERROR|FIGURE|%Error)" "$log" | head -10 || true
  order=ok
  case $case_name in
    rearm) [ "$(grep -c "^FIGURE rearm .*(pass first)" "$log")" = 3 ] || order=wrong ;;
    rearm_prompt) [ "$(grep -c "^FIGURE rearm .*(write first)" "$log")" = 3 ] || order=wrong ;;
  esac
  if [ "$(grep -c "^ENGINE PASS" "$log")" != 1 ] || grep -q -E "^(ERROR|%Error)|Assertion failed" "$log" \
     || [ $order != ok ]; then
    echo "$run: FAIL ($log)"
    status=1
  else
    echo "$run: pass"
  fi
done

# reference writes held for a port A read of the same word, which needs a gap after the pass
held=0
for lag in 14 15 16 17 18 19; do
  log=$out/moves_lag$lag.log
  timeout 600 "$out/obj/pcc_engine_tb" "+case=$out/moves" +credits=1 "+lag=$lag" > "$log" 2>&1 || true
  if [ "$(grep -c "^ENGINE PASS" "$log")" != 1 ] || grep -q -E "^(ERROR|%Error)|Assertion failed" "$log"; then
    echo "moves +credits=1 +lag=$lag: FAIL ($log)"
    status=1
  fi
  held=$((held + $(awk '/reference writes held/ {sum += $3} END {print sum + 0}' "$log")))
done
echo "moves +credits=1 +lag=14..19: $held reference writes held"
[ "$held" -gt 0 ] || { echo "no reference write was held"; status=1; }

exit $status
