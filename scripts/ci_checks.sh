#!/usr/bin/env bash
# CI checks of every level
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status
cores=4

# Run one check in the background, logging to build/ci/NAME.log
start() {
  local name=$1
  shift
  echo "ci: start $name"
  (
    if "$@" > "$LOGS/$name.log" 2>&1; then
      echo pass > "$LOGS/$name.status"
    else
      echo fail > "$LOGS/$name.status"
    fi
    echo "ci: $name $(cat "$LOGS/$name.status")ed after $SECONDS s"
  ) &
}

# Bench, mutants and coverage of each level. The goals check needs a
# layout since the outline joined the goals, so it runs in make signoff only.
level_function() {
  local level=$1 checks=$2
  signoff run signoff/$level.toml --only "$checks" --out "$LOGS/$level-function"
}

# Flow of the bank slice through placement, its gates and early sign-off
bank_flow() {
  make --no-print-directory bank-global-place FLOW_CORES=$cores &&
  make --no-print-directory ci-bank-place FLOW_CORES=$cores &&
  make --no-print-directory bank-place FLOW_CORES=$cores &&
  make --no-print-directory bank-check-floorplan FLOW_CORES=$cores &&
  make --no-print-directory bank-check-floorplan-damaged FLOW_CORES=$cores &&
  make --no-print-directory scan-shift LEVEL=rrc_bank &&
  make --no-print-directory scan-shift-damaged LEVEL=rrc_bank &&
  make --no-print-directory check-spares LEVEL=rrc_bank ODB=build/rrc_bank/results/3_place.odb &&
  make --no-print-directory check-spares-damaged LEVEL=rrc_bank ODB=build/rrc_bank/results/3_place.odb &&
  signoff run signoff/rrc_bank.toml --early build/rrc_bank/results/3_place.odb --out "$LOGS/rrc_bank-early"
}

# Synthesis and early sign-off of a level that CI does not place
synth_early() {
  local level=$1 target=$2
  make --no-print-directory "$target" FLOW_CORES=$cores &&
  signoff run signoff/$level.toml --early build/$level/results/1_2_yosys.v --out "$LOGS/$level-early"
}

start rrc_top-function level_function rrc_top lock,design,bench,mutants,coverage
start rrc_bank-function level_function rrc_bank lock,design,bench,mutants,coverage
start rrc_directory-function level_function rrc_directory lock,design,bench,mutants,coverage
start rrc_bank-flow bank_flow
start rrc_directory-early synth_early rrc_directory directory-synth
start rrc_top-early synth_early rrc_top top-synth
# Four-state reset simulation of the top with its failing copy, and the
# bench of the top's units
start reset-xcheck make --no-print-directory reset-xcheck reset-xcheck-damaged
start units-bench make --no-print-directory units-bench
wait

# Summary
passed=0
failed=0
for status in "$LOGS"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: FAIL $name, last lines of $LOGS/$name.log:"
    tail -n 15 "$LOGS/$name.log"
  fi
done
if [ $((passed + failed)) -ne 8 ]; then
  echo "ci: only $((passed + failed)) of 8 checks reported"
  failed=$((failed + 1))
fi
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
