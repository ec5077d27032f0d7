#!/usr/bin/env bash
# builds both levels to GDS, runs the sign-off command on each level whole and then the project's own checks,
# and closes with one count line; every step runs even when an earlier one failed, except those that need
# a layout that could not be built
set -u
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
passed=0
failed=0
failures=()
jobs=${THREADS:-$(nproc)}

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   ok ($((SECONDS - start)) s)"
    echo "ok      $name ($((SECONDS - start)) s)" >> "$summary"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED ($((SECONDS - start)) s); last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
    echo "FAILED  $name ($((SECONDS - start)) s)" >> "$summary"
  fi
}

# The verdict is the last line of a run; only SIGNOFF PASS counts as passed here.
signoff_level() {
  local verdict=$out/$(basename "$1" .toml).verdict
  signoff run -j "$jobs" "$@" | tee "$verdict.log"
  tail -1 "$verdict.log" > "$verdict"
  grep -q '^SIGNOFF PASS' "$verdict"
}

step lane-layout make THREADS="$jobs" lane-routed-views
step top-layout make THREADS="$jobs" top-finish
step lane-signoff signoff_level signoff/lzw_lane.toml
step top-signoff signoff_level signoff/grebe_lzw.toml
step flat-timing make THREADS="$jobs" flat-timing FLAT_LANE_RUN=$out/lzw_lane FLAT_TOP_RUN=$out/grebe_lzw
step clamp-check make clamp-check
step level-figures make level-figures
step ir-maps make ir-maps
step gate-runs make sim-gates
step gate-faults make sim-faults

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
