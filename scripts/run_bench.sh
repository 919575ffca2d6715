#!/usr/bin/env bash
# Builds the testbench once and runs every entry of its plusargs list in design.json.
# usage: scripts/run_bench.sh [two-state|four-state] [run name filter]
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-two-state}
filter=${2:-}
case $mode in
  two-state|four-state) ;;
  *) echo "unknown mode $mode" >&2; exit 2 ;;
esac

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

logs=build/tb/${mode}/logs
mkdir -p "$logs"
make -s -f tools/bench.mk "bench-build-$mode"

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  if [[ -n $filter && $name != *$filter* ]]; then
    continue
  fi
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log=$logs/${name//[=,]/_}.log

  start=$(date +%s.%N)
  status=0
  make -s -f tools/bench.mk "bench-run-$mode" PLUSARGS="$plusargs +period_ns=$period" SEED="${seed:-1}" \
    > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # a run passes when it exits cleanly and its last bench line is BENCH PASS
  last=$(grep '^BENCH ' "$log" | tail -n 1 || true)
  figures=$(grep '^FIGURE ' "$log" | grep -v '^FIGURE cycles ' | cut -d' ' -f2- | paste -sd' ' || true)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6.1f s  %s\n' "$name" "$seconds" "${last:-no verdict, see $log}"
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
