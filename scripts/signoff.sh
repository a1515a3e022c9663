#!/usr/bin/env bash
# whole sign-off of the partition, then the top, then the project's own checks
set -u
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-8}
logs=build/signoff_logs
mkdir -p "$logs"
record=()
if [ "${RECORD:-}" = 1 ]; then
  record=(--record)
fi
failed=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass  $name ($((SECONDS - started)) s)"
  else
    failed+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s): $(tail -1 "$logs/$name.log")"
  fi
}

# the partition passes at its own level before the top is judged
variant=${FINAL_VARIANT:-base}
# make runs the partition's sign-off ahead of this script (status file), so that it can overlap the top's build
if [ -f "$logs/signoff_pcc_engine.status" ]; then
  step signoff_pcc_engine bash -c "cat $logs/signoff_pcc_engine.run.log; test \"\$(cat $logs/signoff_pcc_engine.status)\" = 0"
else
  step signoff_pcc_engine signoff run signoff/pcc_engine.toml -D variant="$variant" -j "$cores" "${record[@]}"
fi
step signoff_pcc_bank signoff run signoff/pcc_bank.toml -D variant="$variant" -D engine_variant="$variant" -j "$cores" "${record[@]}"

# own checks, after sign-off has written its parasitics and supply currents
step checks make -k checks FINAL_VARIANT="$variant"
engine_final=build/pcc_engine/results/ihp-sg13g2/pcc_engine/$variant/6_final.odb
top_final=build/pcc_bank/results/ihp-sg13g2/pcc_bank/$variant/6_final.odb
step scan_shift make scan-shift ENGINE_ODB="$engine_final" BANK_ODB="$top_final"
step four_state make four-state

# hand-off views, from the databases and the extraction just judged
step handoff make handoff-views FINAL_VARIANT="$variant" NUM_CORES="$cores"

if [ "${#failed[@]}" -ne 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
