#!/usr/bin/env bash
# ============================================================================
# model_faults.sh    Every rule switch of the models must fail
# ============================================================================
#
# Usage: tests/cases/model_faults.sh
#
# Exits 0 when both models pass as written and every switch below fails on
# its own property, 1 when one of them does not, and 2 when a model cannot
# be built or run.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
logs=$root/build/model
run=$root/model/run.sh

# Model, switch setting, property that its counterexample violates. A switch
# with two counterexamples lists both properties, separated by a semicolon,
# because the parallel search may find either of them first.
switches=(
  "handover|TIMEOUT=false|reader can emit"
  "handover|TWO_GROUP_RULE=false|chip not on the window of two successive valid headers"
  "handover|LATE_RELEASE=false|window emitted twice"
  "handover|ADOPT_CLOSES=true|window emitted twice"
  "handover|DROP_WAITING_WINDOW=false|bank of a dropped window held"
  "reader_pipeline|KILL_ON_TAKE_BACK=false|data of a taken-back bank captured as valid"
  "reader_pipeline|RELEASE_AFTER_CAPTURE=false|data of a taken-back bank captured as valid"
  "reader_pipeline|HANDBACK_WITHOUT_COUNT=false|window counted twice;window counted without a cut or drop"
  "reader_pipeline|COUNT_EACH_WINDOW=false|cut or dropped window not counted"
)

if [ ! -x "$run" ]; then
  echo "model_faults: $run not found" >&2
  exit 2
fi

# Properties that a log reports as failed, one a line
failures() {
  grep -oE 'Assertion failed: .*|invariant .* failed|liveness property .* violated' "$1" |
    sed -E 's/^Assertion failed: [^ ]*: //; s/^(invariant|liveness property) "(.*)".*/\2/'
}

# Outcome of one run: none (never built), cut (no closing status, so it
# was stopped at the time limit), or the checker's own verdict.
outcome() {
  if [ ! -f "$2" ]; then
    echo none
  elif ! grep -q '^Status:' "$2"; then
    echo cut
  elif [ "$1" -eq 0 ]; then
    echo pass
  else
    echo fail
  fi
}

status=0

# ----------------------------------------------------------------------------
# Models as written
# ----------------------------------------------------------------------------

for model in handover reader_pipeline; do
  log=$logs/$model.log
  rm -f "$log"
  "$run" "$model" > /dev/null 2>&1
  result=$?

  case $(outcome "$result" "$log") in
    none)
      printf '%-46s did not run\n' "$model"
      status=2
      ;;
    cut)
      printf '%-46s FAILS: stopped at the time limit\n' "$model"
      [ "$status" -eq 0 ] && status=1
      ;;
    pass)
      printf '%-46s passes\n' "$model"
      ;;
    fail)
      printf '%-46s FAILS: %s\n' "$model" "$(failures "$log" | head -1)"
      [ "$status" -eq 0 ] && status=1
      ;;
  esac
done

# ----------------------------------------------------------------------------
# Rule switches
# ----------------------------------------------------------------------------

for entry in "${switches[@]}"; do
  IFS='|' read -r model setting property <<< "$entry"
  log=$logs/$model-${setting/=/-}.log
  rm -f "$log"
  "$run" "$model" "$setting" > /dev/null 2>&1
  result=$?
  label="$model $setting"

  case $(outcome "$result" "$log") in
    none)
      printf '%-46s did not run\n' "$label"
      status=2
      ;;
    cut)
      printf '%-46s NOT SHOWN: stopped at the time limit\n' "$label"
      [ "$status" -eq 0 ] && status=1
      ;;
    pass)
      printf '%-46s NOT SHOWN: passes\n' "$label"
      [ "$status" -eq 0 ] && status=1
      ;;
    fail)
      shown=
      IFS=';' read -ra accepted <<< "$property"
      for name in "${accepted[@]}"; do
        if failures "$log" | grep -qxF "$name"; then
          shown=$name
        fi
      done
      if [ -n "$shown" ]; then
        printf '%-46s fails: %s\n' "$label" "$shown"
      else
        printf '%-46s NOT SHOWN: fails on %s\n' "$label" "$(failures "$log" | head -1)"
        [ "$status" -eq 0 ] && status=1
      fi
      ;;
  esac
done

exit $status
