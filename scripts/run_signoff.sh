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

# The verdict is the last line of a run; only SIGNOFF PASS counts as passed here. SIGNOFF_FLAGS adds
# options to both whole runs. A release takes --release, which compares the figures with runs/signoff.csv,
# so the record must be written before, in runs of its own with --record.
signoff_level() {
  local verdict=$out/$(basename "$1" .toml).verdict
  signoff run -j "$jobs" ${SIGNOFF_FLAGS:-} "$@" | tee "$verdict.log"
  tail -1 "$verdict.log" > "$verdict"
  grep -q '^SIGNOFF PASS' "$verdict"
}

# The lane's sign-off runs beside the top's layout, which needs only the lane's views, on half the cores
# each. The top's sign-off reads the lane's report, so it waits for both.
step lane-layout make THREADS="$jobs" lane-release lane-routed-views
half=$(( (jobs + 1) / 2 ))
(
  jobs=$half passed=0 failed=0 failures=()
  step lane-signoff signoff_level signoff/lzw_lane.toml
  echo "$passed $failed ${failures[*]}" > "$out/lane-signoff.count"
) &
lane_run=$!
step top-layout make THREADS="$half" top-release
wait "$lane_run"
read -r lane_passed lane_failed lane_failures < "$out/lane-signoff.count"
passed=$((passed + lane_passed))
failed=$((failed + lane_failed))
failures+=($lane_failures)
step top-signoff signoff_level signoff/grebe_lzw.toml
step flat-timing make THREADS="$jobs" flat-timing FLAT_LANE_RUN=$out/lzw_lane FLAT_TOP_RUN=$out/grebe_lzw
step clamp-check make clamp-check
step upf-check make upf-check
step level-figures make level-figures
step ir-maps make ir-maps
step ir-column make ir-column
step crossing-slews make crossing-slews
step gate-runs make sim-gates
step handoff make -j 6 THREADS="$jobs" handoff
step handoff-sdc-check make -j 10 handoff-sdc-check
step eco-trials make THREADS="$jobs" eco-trials
step gate-id make sim-id
step eco-trial-timing make eco-trial-timing
step spare-pictures make spare-pictures
step chain-picture make chain-picture
step lane-unchanged make lane-unchanged
step hold-buffers make hold-buffers

# each own check once more on its bad inputs
step gate-faults make sim-faults
step gate-id-faults make sim-id-faults
step level-figures-faults make level-figures-faults
step upf-check-faults make upf-check-faults
step ir-column-faults make ir-column-faults
step handoff-faults make handoff-faults
step handoff-sdc-faults make handoff-sdc-faults
step eco-faults make THREADS="$jobs" eco-faults
step floorplan-check-faults make floorplan-check-faults
step lane-unchanged-faults make lane-unchanged-faults
step hold-buffers-faults make hold-buffers-faults

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
