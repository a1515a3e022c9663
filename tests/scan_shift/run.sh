#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: $0 ENGINE BANK [clean|no_lockup|broken_link|bypass_inactive|lost_reset]," \
    "each level as a database (.odb) or a netlist (.v)"
  exit 2
fi
engine=$1
bank=$2
mode=${3:-clean}
out=$root/build/sim/scan_shift/$mode
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

edit=
engine_edit=
case $mode in
  clean) ;;
  no_lockup) edit=$root/tests/cases/scan_shift_no_lockup.tcl ;;
  broken_link) edit=$root/tests/cases/scan_shift_broken_link.tcl ;;
  bypass_inactive) engine_edit=$root/tests/cases/scan_shift_bypass_inactive.tcl ;;
  lost_reset) engine_edit=$root/tests/cases/scan_shift_lost_reset.tcl ;;
  *) echo "unknown mode $mode"; exit 2 ;;
esac
rm -rf "$out"
mkdir -p "$out"

# netlists, written from the databases
# The bad-input modes edit the top or the partition database before it is written out, and must fail.
netlist() {
  local source=$1 target=$2 change=$3
  case $source in
    *.odb)
      ( export SCAN_DB=$source SCAN_NETLIST=$target
        [ -n "$change" ] && export SCAN_EDIT=$change
        openroad -exit -no_init -threads 1 "$root/tests/scan_shift/write_netlist.tcl" ) > "$target.log" 2>&1 \
        || { tail -5 "$target.log"; return 1; }
      grep -h "removed\|moved" "$target.log" || true ;;
    *.v)
      [ -z "$change" ] || { echo "mode $mode edits a database, not a netlist"; return 1; }
      cp "$source" "$target" ;;
    *)
      echo "$source is neither a database nor a netlist"
      return 1 ;;
  esac
}
[ -f "$engine" ] || { echo "$engine not found"; exit 2; }
[ -f "$bank" ] || { echo "$bank not found"; exit 2; }
netlist "$engine" "$out/pcc_engine.v" "$engine_edit" || exit 2
netlist "$bank" "$out/pcc_bank.v" "$edit" || exit 2

# chain lengths, and the flops that each reset clears, from the netlists
python3 "$root/tests/scan_shift/chains.py" "$out/pcc_bank.v" "$out/pcc_engine.v" "$out/lengths.txt" \
  "$out/resets.txt" | tee "$out/chains.log"
status=${PIPESTATUS[0]}
[ "$status" = 0 ] || exit "$status"

# kit cells apart from those modelled in cells.v
own=$(sed -n 's/^module \([a-z0-9_]*\) .*/\1/p' "$root/tests/scan_shift/cells.v" | tr '\n' ' ')
awk -v own=" $own" 'BEGIN { keep = 1 } /^module / { keep = index(own, " " $2 " ") == 0 } keep { print }
  /^endmodule/ { keep = 1 }' \
  "$cells/sg13g2_stdcell.v" > "$out/kit_cells.v"

build_start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --timescale 1ns/1ps \
  -Mdir "$out/obj" --top-module pcc_bank_scan_shift_tb -o scan_shift_tb \
  "$root/tests/scan_shift/pcc_bank_scan_shift_tb.sv" "$out/pcc_bank.v" "$out/pcc_engine.v" \
  "$root/tests/scan_shift/cells.v" -v "$out/kit_cells.v" -v "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$out/build.log"; exit 2; }
echo "build $(( $(date +%s) - build_start )) s"

# one simulation: $1 names its log, $2 is the ring clock's lag in ns
simulate() {
  local log=$out/sim_$1.log
  timeout 1200 "$out/obj/scan_shift_tb" "+lengths=$out/lengths.txt" "+resets=$out/resets.txt" "+ring_lag=$2" \
    > "$log" 2>&1
  grep -E "^(shifting|chain|reset|SCAN)" "$log"
  grep -q "^SCAN PASS" "$log" && return 0
  grep -q "^SCAN FAIL" "$log" && return 1
  echo "the simulation ended without a verdict ($log)"
  return 2
}

# clocks in phase as the tester drives them, then the ring clock 10 ns behind
simulate phase 0
phase=$?
simulate lag 10
lag=$?

# exit status 1 is a failed check, 2 a run that could not be made
if [ "$phase" = 2 ] || [ "$lag" = 2 ]; then
  exit 2
elif [ "$phase" = 1 ] || [ "$lag" = 1 ]; then
  exit 1
fi
exit 0
