#!/usr/bin/env bash
# ============================================================================
# spef_opens_faults.sh     Open check must catch a broken net and a bad line
# ============================================================================
#
# Usage: tests/cases/spef_opens_faults.sh [SPEF]
#
# Takes an extracted SPEF of the block (the slow view by default), checks that
# scripts/spef_opens.py finds no open in it, then plants two faults in
# copies: the first resistor of core_clk_root_net removed, which must be
# reported as an open of that net, and a line that the checker cannot read,
# which must make it exit 1. Exits 0 when all three hold, 1 when one does
# not, and 2 when it cannot run.

set -uo pipefail

cd "$(dirname "$0")/../.."
good=${1:-build/rda_ctb/views/rda_ctb_slow.spef}
work=build/flow/spef_opens_faults
[ -f "$good" ] || { echo "spef_opens_faults: $good missing" >&2; exit 2; }
rm -rf "$work" && mkdir -p "$work"

python3 scripts/spef_opens.py "$good" > "$work/good.txt" || { cat "$work/good.txt"; exit 1; }
grep -q '^nets [0-9]* open 0$' "$work/good.txt" || { echo "spef_opens_faults: the good SPEF has opens"; tail -3 "$work/good.txt"; exit 1; }

# The net's index in the name map, then its first resistor line dropped
index=$(grep -m1 -E '^\*[0-9]+ core_clk_root_net$' "$good" | cut -d' ' -f1)
[ -n "$index" ] || { echo "spef_opens_faults: no core_clk_root_net in $good" >&2; exit 2; }
awk -v net="$index" '
    $1 == "*D_NET" { inside = ($2 == net); section = "" }
    inside && $1 == "*RES" { section = "res"; print; next }
    inside && section == "res" && !dropped && $1 ~ /^[0-9]+$/ { dropped = 1; next }
    { print }
    END { if (!dropped) exit 3 }' "$good" > "$work/open.spef" || { echo "spef_opens_faults: no resistor dropped" >&2; exit 2; }
python3 scripts/spef_opens.py "$work/open.spef" > "$work/open.txt" || { cat "$work/open.txt"; exit 1; }
grep -qx 'open core_clk_root_net' "$work/open.txt" || { echo "spef_opens_faults: the dropped resistor was not found"; exit 1; }

sed "0,/^\*RES/s//*RES\nthis line means nothing/" "$good" > "$work/unread.spef"
if python3 scripts/spef_opens.py "$work/unread.spef" > "$work/unread.txt"; then
    echo "spef_opens_faults: an unreadable line passed"; exit 1
fi

echo "spef_opens_faults: a dropped resistor and an unreadable line both fail"
