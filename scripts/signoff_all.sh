#!/usr/bin/env bash
# make signoff: everything from a clean checkout, then the whole sign-off of both levels, the kit-update ECO of
# both levels with its targets and sign-off, the metal-only ECO stage on its bad inputs, and our own checks.
# Every step runs even where one before it failed; a step whose inputs a failed step should have made then
# fails on its own. The script prints each step's verdict and wall time, and fails at the end if any step
# failed.
#
# SIGNOFF_FLAGS is passed to every sign-off run (for a release: --release). PNR_THREADS (default 8) sets the
# threads of place and route, SIGNOFF_JOBS (default: every core, as sign-off's own default) the cores of each
# sign-off run; both are printed with the verdicts.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
MAKE=${MAKE:-make}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
THREADS=${PNR_THREADS:-8}
JOBS=${SIGNOFF_JOBS:-$(nproc)}
LOGS=$BUILD/signoff_all
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/verdicts.txt
began=$(date +%s)
failed=0

verdict() {
  echo "$1" | tee -a "$LOGS/verdicts.txt"
}

# A make step: name, then the targets
make_step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "signoff_all: $name ($*)"
  if $MAKE PNR_THREADS="$THREADS" "$@" > "$LOGS/$name.log" 2>&1; then
    verdict "$(printf '%-22s PASS  %5d s' "$name" $(( $(date +%s) - start )))"
  else
    verdict "$(printf '%-22s FAIL  %5d s  (see %s)' "$name" $(( $(date +%s) - start )) "$LOGS/$name.log")"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# A whole sign-off run: the configuration's name. Its own last line is the verdict; only SIGNOFF PASS passes.
signoff_step() {
  local name=$1
  local start=$(date +%s)
  echo "signoff_all: signoff run signoff/$name.toml -j $JOBS $SIGNOFF_FLAGS"
  signoff run "signoff/$name.toml" -j "$JOBS" $SIGNOFF_FLAGS > "$LOGS/signoff_$name.log" 2>&1
  local line
  line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$LOGS/signoff_$name.log" | tail -1)
  [ -n "$line" ] || line="SIGNOFF ERROR $name: no verdict line in $LOGS/signoff_$name.log"
  verdict "$(printf '%-22s %s  (%d s)' "signoff $name" "$line" $(( $(date +%s) - start )))"
  case "$line" in
    "SIGNOFF PASS "*) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

echo "signoff_all: $THREADS threads for place and route, $JOBS cores a sign-off run, sign-off flags '${SIGNOFF_FLAGS}'," \
  "began $(date -u '+%Y-%m-%d %H:%M UTC') on commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
  | tee "$LOGS/verdicts.txt"
make_step layout synth pnr-slice layout-top pin-files-signed
signoff_step shaper_slice
signoff_step shaper_top
make_step eco eco-slice eco-top eco-targets pin-files
signoff_step shaper_slice_eco
signoff_step shaper_top_eco
make_step metal-eco-cases check-metal-eco-cases
make_step checks checks
make_step flat-timing-eco check-flat-timing-eco

minutes=$(( ($(date +%s) - began + 30) / 60 ))
verdict "wall time ${minutes} min with $THREADS place-and-route threads and $JOBS sign-off cores on $(nproc) cores; $failed steps failed"
[ "$failed" -eq 0 ]
