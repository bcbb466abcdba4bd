#!/usr/bin/env bash
# ============================================================================
# fingerprint_faults.sh    Fingerprint compare must catch a moved cell or wire
# ============================================================================
#
# Usage: tests/cases/fingerprint_faults.sh [ODB]
#
# Exits 0 when the comparison finds the good database equal to itself and each
# planted change in its own section, 1 when it does not, and 2 when it cannot
# run.

set -uo pipefail

cd "$(dirname "$0")/../.."
good=${1:-build/rda_ctb/6_final.odb}
work=build/flow/fingerprint_faults
[ -f "$good" ] || { echo "fingerprint_faults: $good missing" >&2; exit 2; }
rm -rf "$work" && mkdir -p "$work"

GOOD_ODB=$good BAD_ODB=$work/bad openroad -no_splash -exit tests/cases/fingerprint_faults.tcl \
    > "$work/plant.log" 2>&1 || { tail -20 "$work/plant.log"; exit 2; }

dump() {
  openroad -python -exit scripts/fingerprint.py -- dump "$1" "$2" > "$2.log" 2>&1 \
    || { tail -20 "$2.log"; exit 2; }
}
dump "$good" "$work/good" &
dump "$work/bad.moved.odb" "$work/moved" &
dump "$work/bad.unwired.odb" "$work/unwired" &
wait
for dir in good moved unwired; do
  [ -f "$work/$dir/summary.txt" ] || { echo "fingerprint_faults: no fingerprint of $dir" >&2; exit 2; }
done

status=0

# Case, section that must differ
for case in "good|" "moved|insts" "unwired|nets"; do
  name=${case%%|*}
  section=${case#*|}
  python3 scripts/fingerprint.py compare "$work/good" "$work/$name" > "$work/$name.compare" 2>&1
  result=$?
  differing=$(awk '$2 == "DIFFERENT" {print $1}' "$work/$name.compare" | tr '\n' ' ' | sed 's/ $//')
  if [ -z "$section" ] && [ $result -eq 0 ]; then
    echo "fingerprint_faults: $name equal, as it must be"
  elif [ -n "$section" ] && [ $result -eq 1 ] && [ "$differing" = "$section" ]; then
    echo "fingerprint_faults: $name fails in $section, as it must"
    grep -m2 '^    [AB]:' "$work/$name.compare" | cut -c1-160
  else
    echo "fingerprint_faults: $name gave exit $result with sections '$differing', expected '${section:-none}'"
    status=1
  fi
done
exit $status
