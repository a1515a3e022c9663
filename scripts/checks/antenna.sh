#!/usr/bin/env bash
# antenna ratios of one layout with the metal and gates inside its SRAMs and partitions
# The deck is the kit's with a diode or driver counted only from the metal that joins it (antenna_deck.sh); its
# report is judged by antenna_report.py. A deck that stops, times out or leaves no report fails the check.
# CHECK_ODB (and CHECK_PARTITION_ODB at the top) name the databases in which the listed gates are located.
# usage: antenna.sh GDS TOPCELL FOLDER THREADS
set -euo pipefail
gds=$(realpath "$1")
topcell=$2
folder=$3
threads=$4
here=$(dirname "$0")
test -s "$gds" || { echo "antenna: $gds is missing or empty"; exit 2; }
mkdir -p "$folder"
folder=$(realpath "$folder")
report=$folder/$topcell.lyrdb
bash "$here/antenna_deck.sh" "$folder/strict.drc"

run_deck() {
  rm -f "$report" "$folder/$topcell.sum"
  local started=$SECONDS
  if ! timeout "${CHECK_TIMEOUT:-7200}" klayout -b -r "$folder/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
      -rd report="$report" -rd threads="$threads" -rd run_mode=deep > "$folder/$topcell.klayout.log" 2>&1; then
    tail -n 20 "$folder/$topcell.klayout.log"
    echo "antenna: the deck stopped on $gds"
    exit 2
  fi
  test -s "$report" || { echo "antenna: the deck left no report for $gds"; exit 2; }
  echo "antenna: deck ran $((SECONDS - started)) s on $gds"
}

# A report of the same GDS and deck is read again rather than rerun, since the top's run takes most of an hour.
sha256sum "$gds" "$folder/strict.drc" | cut -d' ' -f1 > "$folder/$topcell.sum.new"
if [ -s "$report" ] && cmp -s "$folder/$topcell.sum.new" "$folder/$topcell.sum"; then
  echo "antenna: report of the same GDS and deck read again ($report)"
else
  run_deck
  mv "$folder/$topcell.sum.new" "$folder/$topcell.sum"
fi

status=0
python3 "$here/antenna_report.py" "$report" "$topcell" || status=$?

# instances and nets under the first 50 gates listed
if [ "$status" = 1 ] && [ -n "${CHECK_ODB:-}" ]; then
  head -n 50 "$folder/$topcell.gates" > "$folder/$topcell.gates_located"
  CHECK_GATES="$folder/$topcell.gates_located" timeout "${CHECK_TIMEOUT:-7200}" \
    openroad -exit -no_init -no_splash -threads 1 "$here/antenna_where.tcl" 2>&1 | grep '^gate ' \
    || echo "antenna: the gates were not located"
fi
exit $status
