#!/usr/bin/env bash
# make signoff: everything from a clean checkout, then the whole sign-off of both levels, the kit-update ECO of
# both levels with its targets and sign-off, the metal-only ECO stage on its bad inputs, and our own checks.
# Every step runs even where one before it failed; a step whose inputs a failed step should have made then
# fails on its own. The script prints each step's verdict and wall time, and fails at the end if any step
# failed.
#
# SIGNOFF_FLAGS is passed to every sign-off run (for a release: --release). PNR_THREADS (default 8) sets the
# threads of place and route, SIGNOFF_JOBS (default: every core, as sign-off's own default) the cores of a
# sign-off run that runs alone; two runs side by side take half each. Both are printed with the verdicts.
#
# A top's levels check reads its slice's verdict, so each top runs after its slice; the slice's ECO and the
# top's sign-off run side by side, and the ECO's layouts are made beside the slice's sign-off.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
MAKE=${MAKE:-make}
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
THREADS=${PNR_THREADS:-8}
JOBS=${SIGNOFF_JOBS:-$(nproc)}
HALF=$(( JOBS / 2 > 2 ? JOBS / 2 : 2 ))
SIGNOFF_CMD=${SIGNOFF_CMD:-signoff}
LOGS=$BUILD/signoff_all
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.status "$LOGS"/verdicts.txt
began=$(date +%s)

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
    echo pass > "$LOGS/$name.status"
    verdict "$(printf '%-22s PASS  %5d s' "$name" $(( $(date +%s) - start )))"
  else
    echo fail > "$LOGS/$name.status"
    verdict "$(printf '%-22s FAIL  %5d s  (see %s)' "$name" $(( $(date +%s) - start )) "$LOGS/$name.log")"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# A whole sign-off run: the configuration's name and its cores. Its own last line is the verdict; only SIGNOFF
# PASS passes.
signoff_step() {
  local name=$1
  local cores=$2
  local start=$(date +%s)
  echo "signoff_all: signoff run signoff/$name.toml -j $cores $SIGNOFF_FLAGS"
  $SIGNOFF_CMD run "signoff/$name.toml" -j "$cores" $SIGNOFF_FLAGS > "$LOGS/signoff_$name.log" 2>&1
  local line
  line=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$LOGS/signoff_$name.log" | tail -1)
  [ -n "$line" ] || line="SIGNOFF ERROR $name: no verdict line in $LOGS/signoff_$name.log"
  verdict "$(printf '%-22s %s  (%d s)' "signoff $name" "$line" $(( $(date +%s) - start )))"
  case "$line" in
    "SIGNOFF PASS "*) echo pass > "$LOGS/signoff_$name.status" ;;
    *) echo fail > "$LOGS/signoff_$name.status" ;;
  esac
}

echo "signoff_all: $THREADS threads for place and route, $JOBS cores a sign-off run, sign-off flags '${SIGNOFF_FLAGS}'," \
  "began $(date -u '+%Y-%m-%d %H:%M UTC') on commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
  | tee "$LOGS/verdicts.txt"
make_step layout synth pnr-slice layout-top pin-files-signed
signoff_step shaper_slice "$HALF" &
make_step eco eco-slice eco-top eco-targets pin-files
wait
signoff_step shaper_top "$HALF" &
{ signoff_step shaper_slice_eco "$HALF"; signoff_step shaper_top_eco "$HALF"; } &
wait
make_step metal-eco-cases check-metal-eco-cases
make_step checks checks
make_step flat-timing-eco check-flat-timing-eco

expected=9
ran=$(ls "$LOGS"/*.status 2>/dev/null | wc -l)
failed=$(cat "$LOGS"/*.status 2>/dev/null | grep -c -v '^pass$')
failed=$(( failed + expected - ran ))
minutes=$(( ($(date +%s) - began + 30) / 60 ))
verdict "wall time ${minutes} min with $THREADS place-and-route threads and $JOBS sign-off cores ($HALF a run side by side) on $(nproc) cores; $failed of $expected steps failed or gave no verdict"
[ "$failed" -eq 0 ]
