#!/usr/bin/env bash
# runs every check that a landing needs and closes with one count line
set -u
cd "$(dirname "$0")/.."

out=build/test
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   ok ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED ($((SECONDS - start)) s); last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

jobs=$(nproc)

signoff_ok() {
  # signoff prints its verdict last; PASS, OPEN and PARTIAL exit 0
  signoff run -j "$jobs" "$@"
}

step model-tests python3 -m pytest -q tests/model
step lane-function signoff_ok signoff/lzw_lane.toml --only lock,design,bench,coverage,mutants --out build/test/signoff-lane
step top-function signoff_ok signoff/grebe_lzw.toml --only lock,design,bench,coverage,mutants --out build/test/signoff-top
step top8-function signoff_ok signoff/grebe_lzw8.toml --only lock,design,bench --out build/test/signoff-top8
step derived-rtl python3 scripts/derive_top.py --check rtl/derivative/grebe_lzw8.sv
step four-state make sim-rtl-known
step four-state-8 make CHECK_LEVEL=grebe_lzw8 sim-rtl-known
step bench-faults make SIM_THREADS=4 bench-faults

# The top is built on the placed lane's views, so the lane is never routed here.
placed_views=LANE_VIEWS=build/lane/views

step lane-place make lane-place
step lane-equivalence make lane-equivalence
step lane-early make lane-early
step lane-views make lane-views
step top-synth make "$placed_views" top-synth
step top-place make "$placed_views" top-place
step top-early make "$placed_views" top-early
step top8-synth make "$placed_views" top8-synth
step top8-place make "$placed_views" top8-place
step top8-early make "$placed_views" top8-early
step floorplan-check make "$placed_views" floorplan-check
step floorplan-check-faults make "$placed_views" floorplan-check-faults
step level-figures-faults make "$placed_views" CHECK_TOP_STAGE=4_place level-figures-faults
step level-figures-faults-8 make "$placed_views" CHECK_LEVEL=grebe_lzw8 CHECK_TOP_STAGE=4_place level-figures-faults

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
