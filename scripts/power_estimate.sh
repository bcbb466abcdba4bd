#!/bin/bash
# ==============================================================================
# power_estimate.sh : workload power of a placed or routed database
# ==============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."
threads=4
started=$SECONDS

fail() {
  echo "power: cannot run: $1" >&2
  exit 2
}

usage="usage: scripts/power_estimate.sh [--spef FILE] [--out DIR] [--case CASE.tcl] DATABASE.odb"
spef=""
case_file=""
out=""
database=""
while [ $# -gt 0 ]; do
  case $1 in
    --spef) [ $# -ge 2 ] || fail "$usage"; spef=$2; shift 2 ;;
    --out)  [ $# -ge 2 ] || fail "$usage"; out=$2; shift 2 ;;
    --case) [ $# -ge 2 ] || fail "$usage"; case_file=$2; shift 2 ;;
    -*)     fail "$usage" ;;
    *)      [ -z "$database" ] || fail "$usage"; database=$1; shift ;;
  esac
done
[ -n "$database" ] || fail "$usage"
stage=$(basename "$database" .odb)
out=${out:-build/power/$stage}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in openroad verilator tclsh python3 make; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
sram=RM_IHPSG13_1P_256x48_c2_bm_bist
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
model_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export POWER_CELL_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export POWER_SRAM_LIB=$sram_dir/lib/${sram}_typ_1p20V_25C.lib
for file in "$model_lib" "$POWER_CELL_LIB" "$POWER_SRAM_LIB" "$sram_dir/verilog/$sram.v" \
            "$sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" design.json; do
  [ -f "$file" ] || fail "$file missing"
done
[ -f "$database" ] || fail "no database: $database missing"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics: $spef missing"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "$case_file missing"

read_design() {
  python3 -c "import json; d = json.load(open('design.json')); $1" || fail "design.json: $1"
}
bench_files=$(read_design 'print(" ".join(d["bench"]["files"]))')
includes=$(read_design 'print(" ".join("-I" + f for f in d["bench"]["inc"] + d["inc"]))')
period=$(read_design 'print(d["clocks"][0]["period_ns"])')

mkdir -p "$out" || fail "cannot make $out"
rm -rf "$out/obj" "$out"/*.log "$out"/*.saif "$out"/*.txt "$out"/*.tsv
echo "power: $database into $out"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The flow can rewrite its database during a run, so a copy is read.
cp "$database" "$out/design.odb" || fail "cannot copy $database"
SCAN_DB=$out/design.odb SCAN_CASE=$case_file SCAN_NETLIST=$out/netlist.v \
  openroad -no_splash -no_init -threads $threads -exit tests/scan/write_netlist.tcl \
  > "$out/netlist.log" 2>&1
[ $? -eq 0 ] && [ -s "$out/netlist.v" ] || fail "write_verilog failed, see $out/netlist.log"
grep "^case:" "$out/netlist.log"

# The kit's SRAM model joins the hand-written models, so that the cell models
# leave it out instead of writing an empty stand-in.
cat tests/scan/cells_by_hand.v "$sram_dir/verilog/$sram.v" \
  "$sram_dir/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$out/hand.v"
tclsh tests/scan/cell_models.tcl -netlist "$out/netlist.v" -out "$out/cells.v" \
  -hand "$out/hand.v" -lib "$model_lib" > "$out/models.log" 2>&1
[ $? -eq 0 ] || fail "no cell models: $(tail -1 "$out/models.log")"

# ------------------------------------------------------------------------------
# Workload simulation
# ------------------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --trace-saif --trace-underscore \
  -j $threads --build-jobs $threads -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module power_estimate_trace -Mdir "$out/obj" -o bench $includes \
  "$out/hand.v" "$out/cells.v" "$out/netlist.v" $bench_files scripts/power_estimate_trace.sv \
  > "$out/build.log" 2>&1
[ $? -eq 0 ] && [ -x "$out/obj/bench" ] || fail "verilator failed, see $out/build.log"

"$out/obj/bench" +verilator+rand+reset+2 +verilator+seed+1 +test=workload +period_ns="$period" \
  +saif="$out/raw.saif" > "$out/sim.log" 2>&1
sim_status=$?
grep "^BENCH\|^FIGURE\|^power:" "$out/sim.log"
[ $sim_status -eq 0 ] || fail "simulation stopped, see $out/sim.log"
grep -q "^BENCH PASS" "$out/sim.log" || fail "the workload did not pass on the netlist, see $out/sim.log"

# The trace file counts its duration from time zero, so the part before reset
# is taken off. The bench package follows the bench as a second top scope,
# which the reader refuses, and is cut off.
from=$(sed -n 's/^power: trace from \([0-9]*\) ps$/\1/p' "$out/sim.log")
to=$(sed -n 's/^power: trace to \([0-9]*\) ps$/\1/p' "$out/sim.log")
[ -n "$from" ] && [ -n "$to" ] && [ "$to" -gt "$from" ] || fail "no trace window in $out/sim.log"
grep -q "^(DURATION $to)$" "$out/raw.saif" || fail "$out/raw.saif does not end at $to ps"
grep -q "^(TIMESCALE 1ps)$" "$out/raw.saif" || fail "$out/raw.saif is not in ps"
awk -v to="$to" -v length_ps=$((to - from)) '
  $0 == "(DURATION " to ")" { $0 = "(DURATION " length_ps ")" }
  /^ \(INSTANCE / && tops++ { print ")"; exit }
  { print }' "$out/raw.saif" > "$out/activity.saif" && rm "$out/raw.saif"
echo "power: $(( (to - from) / 1000 )) ns traced after reset"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

POWER_DB=$out/design.odb POWER_SAIF=$out/activity.saif POWER_SPEF=$spef POWER_OUT=$out \
  POWER_STAGE=$stage POWER_THREADS=$threads \
  openroad -no_splash -no_init -threads $threads -exit scripts/power_estimate.tcl \
  > "$out/power.log" 2>&1
power_status=$?
grep "^power:" "$out/power.log"
[ $power_status -eq 0 ] || fail "power analysis failed, see $out/power.log"
for section in "^total " "^clock stage " "^other "; do
  grep -q "$section" "$out/power.txt" || fail "$out/power.txt has no line '$section'"
done
[ "$(wc -l < "$out/instances.tsv")" -gt 1 ] || fail "$out/instances.tsv is empty"
cat "$out/power.txt"
echo "power: $((SECONDS - started)) s"
