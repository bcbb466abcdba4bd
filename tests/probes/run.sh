#!/bin/bash
# ============================================================================
# run.sh    Read path assertions over the bench runs
# ============================================================================
#
# Usage: tests/probes/run.sh [faults]
#
# Builds the bench of design.json with tests/probes/bank_probes.sv bound into
# sram_bank and bank_reader. Without an argument every run of design.json is
# simulated, and the script exits 1 when an assertion or a probe measurement
# fails. With "faults" the run given for each planted fault is repeated with
# it, and the script exits 1 unless each fails on its own assertion. It exits
# 2 when it cannot run. DESIGN_JSON names another design file, such as that
# of a patched copy, WORK moves the build folder, JOBS sets the compile jobs.

set -uo pipefail

cd "$(dirname "$0")/../.."
design=${DESIGN_JSON:-design.json}
work=${WORK:-build/tb/probes}
jobs=${JOBS:-4}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Fault plusarg, assertion that must fail, run that meets the fault
faults=(
  "capture|cleared_bank_zero|workload"
  "select|one_low_bank|workload"
  "overrun|overrun_once|backpressure"
)

fail() {
  echo "probes: cannot run: $1" >&2
  exit 2
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in verilator make python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for model in "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
             tests/scan/cells_by_hand.v; do
  [ -f "$model" ] || fail "$model missing"
done
[ -f "$design" ] || fail "$design missing"

read_design() {
  python3 -c "import json; d = json.load(open('$design')); $1" || fail "$design: $1"
}
rtl=$(read_design 'print(" ".join(d["files"]))')
bench_files=$(read_design 'print(" ".join(d["bench"]["files"]))')
bench_top=$(read_design 'print(d["bench"]["top"])')
includes=$(read_design 'print(" ".join("-I" + f for f in d["bench"]["inc"] + d["inc"]))')
period=$(read_design 'print(d["clocks"][0]["period_ns"])')
mapfile -t runs < <(read_design 'print("\n".join(d["bench"]["plusargs"]))')
[ -n "$rtl" ] && [ -n "$bench_files" ] && [ ${#runs[@]} -gt 0 ] || fail "$design lists no RTL or runs"

if [ $# -gt 0 ] && [ "$1" != faults ]; then
  fail "unknown argument $1"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The flags are those of the sign-off bench build. The clock gate cell takes
# the model of the scan check, because the kit's model is built on a UDP.
rm -rf "$work"
mkdir -p "$work"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
  --cc --main --exe --Mdir "$work/obj" --prefix Vbench --top-module "$bench_top" -o bench \
  $includes "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/scan/cells_by_hand.v $rtl $bench_files tests/probes/bank_probes.sv > "$work/build.log" 2>&1 \
  || fail "verilator failed, see $work/build.log"
make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 \
  || fail "compile failed, see $work/build.log"

# The bench runs from the project's root, with the period last.
simulate() {
  "$work/obj/bench" +verilator+seed+1 $1 +period_ns="$period" > "$2" 2>&1
}

status=0

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

if [ $# -gt 0 ]; then
  for entry in "${faults[@]}"; do
    IFS='|' read -r fault assertion run <<< "$entry"
    log=$work/fault_$fault.log
    simulate "+test=$run +fault=$fault" "$log"
    label="$run +fault=$fault"
    if ! grep -q '^fault:' "$log"; then
      printf '%-28s NOT SHOWN: the fault was never planted\n' "$label"
      status=1
    elif grep -q "Assertion failed in .*\.$assertion:" "$log"; then
      printf '%-28s fails: %s\n' "$label" "$(grep -m1 'Assertion failed' "$log" | sed 's/^\[[0-9]*\] //')"
    else
      printf '%-28s NOT SHOWN: %s\n' "$label" "$(grep -m1 -E 'Assertion failed|BENCH' "$log")"
      status=1
    fi
  done
  exit $status
fi

# ----------------------------------------------------------------------------
# Runs of design.json
# ----------------------------------------------------------------------------

# A run that fails the bench for another reason is reported but judged by
# the sign-off bench, not here.
for plusargs in "${runs[@]}"; do
  name=${plusargs//+/}
  log=$work/run_${name// /_}.log
  simulate "$plusargs" "$log"
  if grep -q 'Assertion failed' "$log"; then
    printf '%-20s FAILS: %s\n' "$name" "$(grep -m1 'Assertion failed' "$log" | sed 's/^\[[0-9]*\] //')"
    status=1
  elif grep -q '^ERROR cycle [0-9]*: probe:' "$log"; then
    printf '%-20s FAILS: %s\n' "$name" "$(grep -m1 '^ERROR cycle [0-9]*: probe:' "$log")"
    status=1
  elif ! grep -q '^BENCH' "$log"; then
    printf '%-20s FAILS: no verdict, see %s\n' "$name" "$log"
    status=1
  elif grep -q '^BENCH PASS' "$log"; then
    printf '%-20s assertions hold, bench passes\n' "$name"
  else
    printf '%-20s assertions hold, bench fails: %s\n' "$name" "$(grep -m1 '^ERROR' "$log")"
  fi
  grep -E 'closes seen|next closes|measured K_OVR' "$log" | sed 's/^/    /'
done

exit $status
