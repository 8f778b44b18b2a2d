#!/bin/sh
# Writes the strict copy of the kit's antenna deck: a diode or a driver counts for a layer only where
# that layer's metal joins it, and for no layer above 0.16 um2 of diode alone. The kit's deck counts a
# driver for every layer once any metal joins it, and so passes gates that a higher metal alone joins
# to their driver. Each edit must take, or the copy would be the kit's deck unchanged.
# usage: antenna_strict_deck.sh KIT_RULE_DECKS_FOLDER OUTPUT
set -eu
decks=$1
out=$2
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$edit" "$out"; then
    echo "antenna_strict_deck: the edit '$edit' did not take in $decks/antenna.drc" >&2
    exit 1
  fi
done
