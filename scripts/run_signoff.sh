#!/usr/bin/env bash
# builds the lane and both top levels to GDS, runs the sign-off command on each level whole and then the
# project's own checks on each top level, and closes with one count line; every step runs even when an
# earlier one failed, except those that need a layout that could not be built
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
step top8-layout make THREADS="$half" top8-release
wait "$lane_run"
read -r lane_passed lane_failed lane_failures < "$out/lane-signoff.count"
passed=$((passed + lane_passed))
failed=$((failed + lane_failed))
failures+=($lane_failures)
step top-signoff signoff_level signoff/grebe_lzw.toml
step top8-signoff signoff_level signoff/grebe_lzw8.toml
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
step gate-id make sim-id
step spare-pictures make spare-pictures
step chain-picture make chain-picture
step lane-unchanged make lane-unchanged
step top-unchanged make top-unchanged
step top8-unchanged make top8-unchanged
step top8-trunks make THREADS="$jobs" top8-trunks
step top8-pictures make top8-pictures
step hold-buffers make hold-buffers
step hold-classes make THREADS="$jobs" hold-classes HOLD_SIGNOFF=$out
step status-copy make SIM_THREADS=4 bench-status-copy

# the same checks on the eight-lane derivative, whose results go to build/checks8, build/sims8 and
# build/handoff8
level8=CHECK_LEVEL=grebe_lzw8
step flat-timing-8 make "$level8" THREADS="$jobs" flat-timing FLAT_LANE_RUN=$out/lzw_lane FLAT_TOP_RUN=$out/grebe_lzw8
step clamp-check-8 make "$level8" clamp-check
step upf-check-8 make "$level8" upf-check
step level-figures-8 make "$level8" level-figures
step ir-maps-8 make "$level8" ir-maps
step ir-column-8 make "$level8" ir-column
step crossing-slews-8 make "$level8" crossing-slews
step gate-runs-8 make "$level8" sim-gates
step handoff-8 make "$level8" -j 6 THREADS="$jobs" handoff
step handoff-sdc-check-8 make "$level8" -j 10 handoff-sdc-check
step gate-id-8 make "$level8" sim-id
step hold-buffers-8 make "$level8" hold-buffers

# each own check once more on its bad inputs
step bench-faults make SIM_THREADS=4 bench-faults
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
step top-unchanged-faults make top-unchanged-faults
step hold-buffers-faults make hold-buffers-faults
step hold-classes-faults make hold-classes-faults
step flat-timing-faults make THREADS="$jobs" flat-timing-faults
step clamp-check-faults make clamp-check-faults
step ir-maps-faults make ir-maps-faults
step crossing-slews-faults make crossing-slews-faults
step gate-faults-8 make "$level8" sim-faults
step gate-id-faults-8 make "$level8" sim-id-faults
step level-figures-faults-8 make "$level8" level-figures-faults
step upf-check-faults-8 make "$level8" upf-check-faults
step ir-column-faults-8 make "$level8" ir-column-faults
step handoff-faults-8 make "$level8" handoff-faults
step handoff-sdc-faults-8 make "$level8" handoff-sdc-faults
step flat-timing-faults-8 make "$level8" THREADS="$jobs" flat-timing-faults
step clamp-check-faults-8 make "$level8" clamp-check-faults
step ir-maps-faults-8 make "$level8" ir-maps-faults
step crossing-slews-faults-8 make "$level8" crossing-slews-faults
step hold-buffers-faults-8 make "$level8" hold-buffers-faults

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
