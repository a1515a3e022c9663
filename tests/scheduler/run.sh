#!/bin/bash
# usage: run.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/sim/scheduler
command -v iverilog > /dev/null || { echo "iverilog not found"; exit 2; }
rm -rf "$out"
mkdir -p "$out"
units=("$root/rtl/pcc_pkg.sv" "$root/rtl/common/pcc_clock_gate.sv" "$root/rtl/bank/pcc_pair_bank.sv"
       "$root/rtl/bank/pcc_scheduler.sv" "$root/tests/scheduler/clock_gate_model.v")
for bench in phase overflow held; do
  iverilog -g2012 -o "$out/$bench.vvp" "${units[@]}" "$root/tests/scheduler/scheduler_${bench}_tb.sv" \
    > "$out/${bench}_build.log" 2>&1 || { cat "$out/${bench}_build.log"; exit 2; }
done

# the pair found short of window room must be the scan candidate every other turn, whatever the phase of the checks
status=0
for delay in 0 1 2 3; do
  line=$(vvp -n "$out/phase.vvp" "+delay=$delay" | grep "^delay $delay:")
  echo "$line"
  taken=$(echo "$line" | sed -n 's/.*taken as candidate \([0-9][0-9]*\)$/\1/p')
  if [ -z "$taken" ]; then
    echo "phase, delay $delay: no result"
    status=2
  elif [ "$taken" -lt 150 ]; then
    echo "phase, delay $delay: FAIL, the waiting pair was the candidate in $taken of 400 cycles"
    [ $status = 2 ] || status=1
  fi
done

# a sample offered in the cycle in which a full set of slots frees one must be kept
line=$(vvp -n "$out/overflow.vvp" | grep "^sent ")
echo "$line"
case $line in
  "sent 5 of 5,"*) ;;
  "sent "*) echo "overflow: FAIL, a sample was lost"; [ $status = 2 ] || status=1 ;;
  *) echo "overflow: no result"; status=2 ;;
esac

# every header credit that engine 0 frees while the waiting pair is ready must go to that pair
line=$(vvp -n "$out/held.vvp" | grep "^credits ")
echo "$line"
pattern='^credits \([0-9]*\), headers \([0-9]*\), waiting pair ready at \([0-9]*\), taken by it \([0-9]*\), header errors \([0-9]*\)$'
read -r credits headers ready taken errors <<< "$(echo "$line" | sed -n "s/$pattern/\1 \2 \3 \4 \5/p")"
if [ -z "$errors" ]; then
  echo "held: no result"
  status=2
elif [ "$headers" != "$credits" ] || [ "$errors" != 0 ]; then
  echo "held: FAIL, $headers headers for $credits credits, $errors with a wrong block or continue flag"
  [ $status = 2 ] || status=1
elif [ "$ready" = 0 ]; then
  echo "held: no result, the waiting pair was never ready at a freed credit"
  status=2
elif [ "$taken" != "$ready" ]; then
  echo "held: FAIL, the waiting pair took $taken of the $ready credits freed while it was ready"
  [ $status = 2 ] || status=1
fi
exit $status
