#!/usr/bin/env bash
# every landing: model, benches and mutants, the partition through placement, the antenna deck's test, early sign-off
# of both levels
set -u
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# the generated cases must equal what the model writes
cases_current() {
  rm -rf build/ci/cases
  mkdir -p build/ci/cases
  cp -r model build/ci/cases/
  (cd build/ci/cases && mkdir -p tests/cases && python3 model/cases.py > cases.log)
  diff -r -q tests/cases build/ci/cases/tests/cases \
    -x 'check_*' -x 'checks_*' -x 'four_state_*' -x 'scan_shift_*'
}

step model python3 model/test_model.py
step cases cases_current

# benches and mutants of both levels, beside the partition's flow
(signoff run signoff/pcc_engine.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_pcc_engine \
  > "$logs/signoff_pcc_engine.run.log" 2>&1; echo $? > "$logs/signoff_pcc_engine.status") &
engine_job=$!
(signoff run signoff/pcc_bank.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci_pcc_bank \
  > "$logs/signoff_pcc_bank.run.log" 2>&1; echo $? > "$logs/signoff_pcc_bank.status") &
bank_job=$!

step flow make ci-flow NUM_CORES="$cores"
step views make pcc_engine-abstract pcc_bank-synth ENGINE_VIEW_SOURCE=3_place NUM_CORES="$cores"

# the bench's counter saturation case, too long for sign-off's bench list
step counters make sim-counters

# two chained engines against the model, the re-arm ordering cases among them
step engine make engine-test

# the antenna deck on small layouts: a gate with no diode and one whose diode only Metal2 joins must fail
step antenna make antenna-test

wait $engine_job $bank_job
for level in pcc_engine pcc_bank; do
  step "signoff_$level" bash -c "cat $logs/signoff_$level.run.log; test \"\$(cat $logs/signoff_$level.status)\" = 0"
done

step early_pcc_engine signoff run signoff/pcc_engine.toml -j "$cores" \
  --early build/pcc_engine/results/ihp-sg13g2/pcc_engine/base/3_place.odb
step early_pcc_bank signoff run signoff/pcc_bank.toml -j "$cores" \
  --early build/pcc_bank/results/ihp-sg13g2/pcc_bank/base/1_2_yosys.v

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
