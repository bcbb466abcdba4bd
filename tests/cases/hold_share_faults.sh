#!/usr/bin/env bash
# ============================================================================
# hold_share_faults.sh    Hold share check must fail over its limit
# ============================================================================
#
# Usage: tests/cases/hold_share_faults.sh [ODB]
#
# Exits 0 when scripts/hold_share.tcl passes the good database and fails each
# planted one, 1 when it does not, and 2 when a case cannot be built.

set -uo pipefail

cd "$(dirname "$0")/../.."
good=${1:-build/rda_ctb/6_final.odb}
work=build/flow/hold_share_faults
[ -f "$good" ] || { echo "hold_share_faults: $good missing" >&2; exit 2; }
rm -rf "$work" && mkdir -p "$work"

status=0

# Good database
if tclsh scripts/hold_share.tcl "$good" > "$work/good.log" 2>&1; then
  echo "hold_share_faults: good passes, as it must ($(grep -o 'hold_share_pct .*' "$work/good.log"))"
else
  echo "hold_share_faults: good fails"
  tail -3 "$work/good.log"
  status=1
fi

# Planted cases: repair_timing's names, and the repair stage's endpoint chains
for name in hold_buffers_over_limit hold_end_buffers_over_limit; do
  GOOD_ODB=$good BAD_ODB=$work/$name.odb openroad -no_splash -exit tests/cases/$name.tcl \
      > "$work/$name.plant.log" 2>&1 || { tail -20 "$work/$name.plant.log"; exit 2; }
  [ -f "$work/$name.odb" ] || { echo "hold_share_faults: $name not written" >&2; exit 2; }
  if tclsh scripts/hold_share.tcl "$work/$name.odb" > "$work/$name.log" 2>&1; then
    echo "hold_share_faults: $name passes, where it must fail"
    status=1
  elif grep -q 'hold_share: FAIL: hold buffers take' "$work/$name.log"; then
    echo "hold_share_faults: $name fails, as it must"
    grep 'hold_share: FAIL' "$work/$name.log"
  else
    echo "hold_share_faults: $name stopped without a share"
    tail -3 "$work/$name.log"
    status=1
  fi
done
exit $status
