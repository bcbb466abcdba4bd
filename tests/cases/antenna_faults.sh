#!/usr/bin/env bash
# ============================================================================
# antenna_faults.sh    The diode and antenna checks must fail on bad layouts
# ============================================================================
#
# Usage: tests/cases/antenna_faults.sh [ODB]
#
# 1. scripts/antenna_strict.sh on three small layouts from the kit's cells
#    (tests/cases/antenna_plate.py): an inverter whose input carries a Metal1
#    plate of 100 um2 must fail; the same with a diode joined on Metal1, and
#    the inverter alone, must pass.
# 2. scripts/check_macro_diodes.tcl must pass the final database and fail a
#    copy with one diode at an SRAM pin removed (tests/cases/macro_diode_removed.tcl),
#    naming that pin.
# Exits 0 when every case goes as it must, 1 when one does not, and 2 when a
# case cannot be built.

set -uo pipefail

cd "$(dirname "$0")/../.."
good=${1:-build/rda_ctb/6_final.odb}
work=build/flow/antenna_faults
rm -rf "$work" && mkdir -p "$work"
python=${PYTHON_EXE:-python3}
status=0

# 1. Strict antenna deck
for kind in plate diode clean; do
  "$python" tests/cases/antenna_plate.py "$work/$kind.gds" "$kind" > "$work/$kind.build.log" 2>&1 \
      || { cat "$work/$kind.build.log"; exit 2; }
  if scripts/antenna_strict.sh "$work/$kind.gds" "$work/$kind" 2 > "$work/$kind.log" 2>&1; then
    result=passes
  else
    result=fails
  fi
  want=passes
  [[ $kind == plate ]] && want=fails
  if [[ $result == "$want" ]]; then
    echo "antenna_faults: strict deck $result on $kind, as it must"
  else
    echo "antenna_faults: strict deck $result on $kind, where it must not"
    tail -5 "$work/$kind.log"
    status=1
  fi
done
if ! grep -q 'Ant.b_Metal1: 2 markers, worst ratio 415' "$work/plate.log"; then
  echo "antenna_faults: the plate's ratio is not reported as 415 on Metal1"
  status=1
fi

# 2. Diodes at the SRAMs
[ -f "$good" ] || { echo "antenna_faults: $good missing" >&2; exit 2; }
if ODB=$good openroad -no_init -no_splash -exit scripts/check_macro_diodes.tcl > "$work/good.log" 2>&1 \
    && grep -q 'check_macro_diodes: PASS' "$work/good.log"; then
  echo "antenna_faults: macro diodes pass on $good, as they must"
else
  echo "antenna_faults: macro diodes fail on $good"
  tail -5 "$work/good.log"
  status=1
fi
GOOD_ODB=$good BAD_ODB=$work/diode_removed.odb openroad -no_init -no_splash -exit tests/cases/macro_diode_removed.tcl \
    > "$work/diode_removed.plant.log" 2>&1 || { tail -5 "$work/diode_removed.plant.log"; exit 2; }
pin=$(sed -n 's/^macro_diode_removed: .* of //p' "$work/diode_removed.plant.log")
[ -n "$pin" ] || { echo "antenna_faults: no pin named by the plant" >&2; exit 2; }
if ODB=$work/diode_removed.odb openroad -no_init -no_splash -exit scripts/check_macro_diodes.tcl > "$work/diode_removed.log" 2>&1 \
    && grep -q 'check_macro_diodes: PASS' "$work/diode_removed.log"; then
  echo "antenna_faults: macro diodes pass with the diode of $pin removed, where they must fail"
  status=1
elif grep -qF "macro $pin" "$work/diode_removed.log" || grep -qF "macro {$pin}" "$work/diode_removed.log"; then
  echo "antenna_faults: macro diodes fail with the diode of $pin removed, as they must"
else
  echo "antenna_faults: macro diodes fail with the diode of $pin removed, but do not name it"
  tail -5 "$work/diode_removed.log"
  status=1
fi
exit $status
