#!/usr/bin/env bash
# ==============================================================================
#  antenna_strict.sh        antenna ratios of the GDS with drivers and diodes
#                           counted only from the metal that joins them
# ==============================================================================
#
#   scripts/antenna_strict.sh GDS OUT [THREADS]
#   scripts/antenna_strict.sh --deck OUT      writes OUT/antenna_strict.drc only
#
# The kit's antenna deck counts a net as protected at every layer once any
# diffusion of area over 0.16 um2 lies on it, even where only a higher metal
# joins that diffusion to the gate. This check writes a copy of the kit's deck
# to OUT (it is not kept in the repository) in which a driver or a diode counts
# only at the layers from which it is joined: each layer's ratio is taken as 0
# where the net, built up to that layer, holds such a diffusion, and counted
# otherwise. It runs on the whole GDS, the SRAMs' own metal and gates
# included, which check_antennas does not see. Any marker fails the check, as
# does a deck that no longer takes the edits, a failed run or a missing report
# section (scripts/antenna_report.py).
set -euo pipefail

fail() { echo "antenna_strict: FAIL: $*" >&2; exit 1; }

deck_only=0
if [[ ${1:-} == --deck ]]; then
    deck_only=1
    shift
    (($# == 1)) || { echo "usage: $0 --deck OUT" >&2; exit 2; }
    out=$1
else
    if (($# < 2)); then
        echo "usage: $0 GDS OUT [THREADS]" >&2
        exit 2
    fi
    gds=$1
    out=$2
    threads=${3:-4}
fi
top=${TOP:-rda_ctb}
mkdir -p "$out"
# KLayout reads the report path relative to its own folder, so every path
# is made absolute.
out=$(cd "$out" && pwd)
deck=$out/antenna_strict.drc

[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -r $decks/antenna.drc ]] || fail "cannot read $decks/antenna.drc"
mkdir -p "$out"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$deck.new"

# Each edit must have taken exactly once, or the kit's deck has changed.
for pattern in "'has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    count=$(grep -cF -- "$pattern" "$deck.new" || true)
    [[ $count == 1 ]] || { rm -f "$deck.new"; fail "the deck copy holds '$pattern' $count times, not once"; }
done
if cmp -s "$deck.new" "$deck"; then rm "$deck.new"; else mv "$deck.new" "$deck"; fi
((deck_only)) && exit 0

[[ -r $gds ]] || fail "cannot read $gds"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
command -v klayout >/dev/null || fail "klayout is not installed"
rm -f "$out/antenna.lyrdb" "$out/summary.txt"

start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1 \
    || { tail -20 "$out/klayout.log"; fail "klayout stopped, see $out/klayout.log"; }
echo "antenna_strict: deck ran in $(( $(date +%s) - start )) s on $threads threads" | tee "$out/time.txt"

python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" | tee "$out/summary.txt"
