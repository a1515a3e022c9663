#!/usr/bin/env bash
# The kit's antenna deck with a diode or driver counted only from the metal that joins it.
# The kit's deck marks a net as protected when a diode or a transistor's diffusion lies anywhere on it once every
# layer is joined, so a gate whose lower metal reaches its driver only through a higher metal passes. This copy
# measures each metal and via layer's share of the ratio with only the layers up to it joined, and takes that
# share as zero where a diode or diffusion of over 0.16 um2 is joined by then. The cumulative sums and their
# limits are the kit's. The copy is written at run time from the installed kit; the kit's own file is not changed.
# usage: antenna_deck.sh OUTPUT
set -euo pipefail
out=$1
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$decks/antenna.drc
test -s "$kit_deck" || { echo "antenna deck: $kit_deck is missing"; exit 1; }

# each edit must find exactly one line of the kit's deck, or the copy would silently measure something else
expect_once() {
  local count
  count=$(grep -c -F -- "$1" "$kit_deck" || true)
  if [ "$count" != 1 ]; then
    echo "antenna deck: '$1' found $count times in $kit_deck, expected once"
    exit 1
  fi
}
expect_once "area(d) > 0.16 ? 1 : 0"
expect_once "{ var =>"
expect_once "area(#{var})"
count=$(grep -c '^ *script_dir = ' "$kit_deck" || true)
[ "$count" = 1 ] || { echo "antenna deck: script_dir set $count times in $kit_deck, expected once"; exit 1; }

mkdir -p "$(dirname "$out")"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$kit_deck" > "$out.new"
grep -q -F '{ "d" => diode, var =>' "$out.new" && grep -q -F "area(d) > 0.16 ? 0 : area(#{var})" "$out.new" \
  || { echo "antenna deck: the edits did not take"; exit 1; }
mv "$out.new" "$out"
echo "antenna deck: $out from $kit_deck"
