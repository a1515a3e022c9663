#!/bin/bash
# usage: restrict_kit.sh DESTINATION (the copy is DESTINATION/ihp-sg13g2)
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 DESTINATION" >&2
  exit 2
fi
destination=$1
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
kit_dir=$(cd "$(dirname "$0")" && pwd)
platform=$destination/ihp-sg13g2
overlays="derate.tcl make_tracks.tcl clock_rule.tcl"

# inputs: the issued platform, these overlays and this script
inputs_hash=$(
  {
    echo "$source_dir"
    (cd "$source_dir" && find -L . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum)
    (cd "$kit_dir" && sha256sum restrict_kit.sh $overlays)
  } | sha256sum | cut -d' ' -f1
)
if [ -f "$platform/inputs.sha256" ] && [ "$(cat "$platform/inputs.sha256")" = "$inputs_hash" ]; then
  echo "restrict_kit: $platform is up to date"
  exit 0
fi

# fresh copy beside the old one
mkdir -p "$destination"
work=$(mktemp -d "$destination/ihp-sg13g2.XXXXXX")
chmod 755 "$work"
trap 'rm -rf "$work"' EXIT

# Views and decks are referenced, never copied, so they stay as issued.
for entry in "$source_dir"/*; do
  name=$(basename "$entry")
  if [ -d "$entry" ]; then
    ln -s "$(readlink -f "$entry")" "$work/$name"
  else
    cp -L "$entry" "$work/$name"
  fi
done

# derates and limits, read by the flow after each SDC
cp "$kit_dir/derate.tcl" "$work/derate.tcl"

# routing tracks on the cells' grid
cp "$kit_dir/make_tracks.tcl" "$work/make_tracks.tcl"

# clock trunk rule, called from the routing hook
cp "$kit_dir/clock_rule.tcl" "$work/clock_rule.tcl"

# check the copy
for deck in drc/sg13g2_minimal.lydrc lvs/sg13g2.lvs lef/sg13g2_tech.lef lib/sg13g2_stdcell_slow_1p08V_125C.lib; do
  if [ ! -f "$work/$deck" ]; then
    echo "restrict_kit: $deck does not resolve in the copy" >&2
    exit 1
  fi
done
if ! grep -q "Metal1 Metal2 Metal3 Metal4 Metal5" "$work/make_tracks.tcl"; then
  echo "restrict_kit: make_tracks.tcl is not the restricted one" >&2
  exit 1
fi

echo "$inputs_hash" > "$work/inputs.sha256"
rm -rf "$platform"
mv "$work" "$platform"
trap - EXIT
echo "restrict_kit: wrote $platform"
