#!/bin/bash
# ============================================================================
# run.sh    Four-state Icarus check of the control outputs
# ============================================================================
#
# Usage: tests/xcheck/run.sh [CASE.sed]
#
# Without an argument the RTL of design.json (or of DESIGN_JSON) is simulated. With a case, the
# sed script is first applied to a copy of the RTL file named on its
# "# target:" line, and the run must then fail; the case kept for this is
# tests/cases/xcheck_unreset_valid.sed, which removes the reset of out_valid.
# The script exits 1 on an unknown control output and 2 when it cannot run.

set -uo pipefail

cd "$(dirname "$0")/../.."
work=${WORK:-build/tb/xcheck}
design=${DESIGN_JSON:-design.json}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "xcheck: cannot run: $1" >&2
  exit 2
}

# Tools and inputs
for tool in iverilog vvp python3 sed; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for model in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
             "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
             "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$model" ] || fail "$model missing"
done
[ -f "$design" ] || fail "$design missing"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design has no file list"
[ -n "$files" ] || fail "$design lists no RTL"

rm -rf "$work"
mkdir -p "$work"

# Bad input
if [ $# -gt 0 ]; then
  case_file=$1
  [ -f "$case_file" ] || fail "$case_file missing"
  target=$(sed -n 's/^# target: *//p' "$case_file")
  [ -n "$target" ] && [ -f "$target" ] || fail "$case_file names no RTL file"
  sed -f "$case_file" "$target" > "$work/$(basename "$target")"
  cmp -s "$target" "$work/$(basename "$target")" && fail "$case_file changed nothing in $target"
  files=$(echo "$files" | tr ' ' '\n' | sed "s#^$target\$#$work/$(basename "$target")#" | tr '\n' ' ')
  echo "xcheck: $target changed by $case_file"
fi

# Build
# Icarus reports the kit's ifnone timing paths as unsupported; they carry no
# function, so those lines are left out of the log check.
iverilog -g2012 -o "$work/xcheck.vvp" -s rda_ctb_xcheck_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" $files tests/xcheck/rda_ctb_xcheck_tb.sv \
  > "$work/build.log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path" "$work/build.log" | grep -i "error" && status=1
[ $status -eq 0 ] && [ -f "$work/xcheck.vvp" ] || fail "iverilog failed, see $work/build.log"

# Simulation
vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1 || fail "vvp failed, see $work/sim.log"
cat "$work/sim.log"
grep -q "^XCHECK PASS" "$work/sim.log" && exit 0
grep -q "^XCHECK FAIL" "$work/sim.log" && exit 1
fail "no verdict in $work/sim.log"
