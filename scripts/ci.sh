#!/usr/bin/env bash
# Continuous integration steps, in two lanes side by side
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result

# One step: name, then the command; the result goes to LOGS/NAME.result
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "pass $(( $(date +%s) - start ))" > "$LOGS/$name.result"
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  elif grep -q "^ci-$name " signoff/pending; then
    echo "listed $(( $(date +%s) - start ))" > "$LOGS/$name.result"
    echo "ci: $name failed and is listed in signoff/pending as ci-$name; last lines:"
    tail -25 "$LOGS/$name.log" | sed 's/^/    /'
  else
    echo "fail $(( $(date +%s) - start ))" > "$LOGS/$name.result"
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s; last lines:"
    tail -25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run exits 0 on PASS, OPEN or PARTIAL, and 1 or 2 on FAIL or ERROR.
function_lane() {
  step bench-slice signoff run signoff/shaper_slice.toml --only lock,design,bench -j 4 --out "$BUILD/signoff/ci-bench-slice"
  step bench-top signoff run signoff/shaper_top.toml --only lock,design,bench -j 4 --out "$BUILD/signoff/ci-bench-top"
  step test-sram make test-sram test-sram-kit
  step coverage-slice signoff run signoff/shaper_slice.toml --only coverage -j 4 --out "$BUILD/signoff/ci-coverage-slice"
  step coverage-top signoff run signoff/shaper_top.toml --only coverage -j 4 --out "$BUILD/signoff/ci-coverage-top"
  step mutants-slice signoff run signoff/shaper_slice.toml --only mutants -j 4 --out "$BUILD/signoff/ci-mutants-slice"
  step mutants-top signoff run signoff/shaper_top.toml --only mutants -j 4 --out "$BUILD/signoff/ci-mutants-top"
}

flow_lane() {
  step synth make synth
  step pnr-slice make pnr-slice
  step pnr-top make top-final
  step flow-reports make check-flow-reports check-flow-reports-cases
  step equiv-slice make equiv-slice
  step equiv-top make equiv-top
  step equiv-slice-final make equiv-slice-final
  step equiv-top-final make equiv-top-final
  step early-slice signoff run signoff/shaper_slice.toml --early "$BUILD/shaper_slice/place.def" --out "$BUILD/signoff/ci-early-slice"
  step early-top signoff run signoff/shaper_top.toml --early "$BUILD/shaper_top/place.def" --out "$BUILD/signoff/ci-early-top"
  step floorplan make check-floorplan check-floorplan-cases
  step eco-cases make check-kit-update-cases check-eco-targets-cases check-route-diff-cases check-pin-file-cases \
    check-spare-cells-cases
  step eco make eco-targets
  step metal-eco-cases make check-metal-eco-cases
  step pin-files make pin-files
}

function_lane > "$LOGS/function_lane.txt" 2>&1 &
function_pid=$!
flow_lane > "$LOGS/flow_lane.txt" 2>&1 &
flow_pid=$!
wait $function_pid $flow_pid
cat "$LOGS/function_lane.txt" "$LOGS/flow_lane.txt"

passed=$(grep -l '^pass' "$LOGS"/*.result | wc -l)
listed=$(grep -l '^listed' "$LOGS"/*.result | wc -l)
echo "$listed steps failed and are listed in signoff/pending"
failed=$(grep -l '^fail' "$LOGS"/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
