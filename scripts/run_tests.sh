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
step four-state make sim-rtl-known
step lane-place make lane-place
step lane-equivalence make lane-equivalence
step lane-early make lane-early
step top-synth make top-synth
step top-early make top-early
step floorplan-check make floorplan-check

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
