#!/usr/bin/env bash
# simulate.sh FILES TOP LOG SECONDS [ARGUMENTS...]: one run of the simulator in four states, with the kit's cell
# models and no specify blocks; it passes when the simulator exits 0 and the bench printed BENCH PASS
set -u

files=$1
top=$2
log=$3
limit=$4
shift 4

mkdir -p "$(dirname "$log")"
echo "simulation: $top $* > $log"
timeout "$limit" "${SIMULATOR:-poppy}" sim -f "$files" --top "$top" --threads "${SIM_THREADS:-4}" -nospecify "$@" \
  > "$log" 2>&1
status=$?

if [ "$status" -eq 124 ]; then
  echo "simulation: stopped after $limit s" | tee -a "$log"
fi
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
  tail -25 "$log"
  exit 1
fi
grep -h -e '^FIGURE' -e '^BENCH PASS' "$log"
