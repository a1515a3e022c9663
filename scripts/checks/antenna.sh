#!/usr/bin/env bash
# antenna ratios of one layout with the metal and gates inside its SRAMs and partitions
# The deck is the kit's with a diode or driver counted only from the metal that joins it (antenna_deck.sh); its
# report is judged by antenna_report.py. A deck that stops, times out or leaves no report fails the check.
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
rm -f "$folder/$topcell.lyrdb"
bash "$here/antenna_deck.sh" "$folder/strict.drc"
started=$SECONDS
if ! timeout "${CHECK_TIMEOUT:-7200}" klayout -b -r "$folder/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
    -rd report="$folder/$topcell.lyrdb" -rd threads="$threads" -rd run_mode=deep > "$folder/$topcell.klayout.log" 2>&1; then
  tail -n 20 "$folder/$topcell.klayout.log"
  echo "antenna: the deck stopped on $gds"
  exit 2
fi
test -s "$folder/$topcell.lyrdb" || { echo "antenna: the deck left no report for $gds"; exit 2; }
echo "antenna: deck ran $((SECONDS - started)) s on $gds"
python3 "$here/antenna_report.py" "$folder/$topcell.lyrdb" "$topcell"
