#!/bin/bash
# usage: run.sh [clean|low_bound]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-clean}
out=$root/build/sim/writeback_lag/$mode
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=${WRITEBACK_LAG_JOBS:-4}

# sign-off's bench runs, then the counter case
runs=("workload" "stall +res=stall" "aligned" "ahead" "single" "moves" "breach" "ring" "resets" "overflow" "index"
      "rearm +test_mode=pulse" "counters")

# the bad input lowers the bound of pairs 12 to 23 to 0 cycles
case $mode in
  clean) ;;
  low_bound) runs=("aligned +writeback_limits=480,0,60,8") ;;
  *)
    echo "usage: $0 [clean|low_bound]"
    exit 2 ;;
esac

command -v verilator > /dev/null || { echo "verilator not found"; exit 2; }
for input in tb/pcc_bank_tb.sv tests/writeback_lag/pcc_writeback_monitor.sv; do
  test -s "$root/$input" || { echo "$input is missing"; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL -DWRITEBACK_LAG \
  --timescale 1ns/1ps -Mdir "$out/obj" --top-module pcc_bank_tb -o pcc_bank_tb \
  "$root/rtl/pcc_pkg.sv" "$root"/rtl/common/*.sv "$root"/rtl/engine/*.sv "$root"/rtl/bank/*.sv \
  "$root/tests/writeback_lag/pcc_writeback_monitor.sv" "$root/tb/pcc_bank_tb.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$out/build.log"; exit 2; }

# the bench reads its cases relative to the checkout
cd "$root"
run_case() {
  set -- $1
  timeout 1800 "$out/obj/pcc_bank_tb" "+case=$1" "${@:2}" > "$out/$1.log" 2>&1
  echo $? > "$out/$1.status"
}
for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_case "$run" &
done
wait

# exit status 1 is a failed check, 2 a run that could not be made
status=0
for run in "${runs[@]}"; do
  set -- $run
  log=$out/$1.log
  grep -E "^(ERROR|writeback_lag: pairs|FAIL|%Error)" "$log" | head -12 | sed "s/^/$1: /"
  if grep -q -E "^(WRITEBACK LAG FAIL|ERROR writeback_lag)" "$log"; then
    echo "$1: FAIL ($log)"
    status=1
  elif [ "$(grep -c "^WRITEBACK LAG PASS$" "$log")" != 1 ] || [ "$(grep -c "^BENCH PASS$" "$log")" != 1 ] \
       || grep -q -E "^ERROR|%Error|Assertion failed" "$log"; then
    echo "$1: no verdict, or the bench failed (exit $(cat "$out/$1.status"), $log)"
    [ $status = 1 ] || status=2
  else
    echo "$1: pass"
  fi
done
exit $status
