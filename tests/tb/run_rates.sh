#!/usr/bin/env bash
# usage: tests/tb/run_rates.sh behav|ecp5 CASE [make_rate_cases.py options]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${1:-}
name=${2:-}
if [[ ! $build =~ ^(behav|ecp5)$ || -z $name ]]; then
  echo "usage: tests/tb/run_rates.sh behav|ecp5 CASE [make_rate_cases.py options]"
  echo "0 passed, 1 failed"
  exit 2
fi
shift 2

out=${RRS_OUT:-build/rates}/$build-$name
rm -rf "$out"
if ! python3 tests/cases/make_rate_cases.py --out "$out/cases" "$@" "$name"; then
  echo "0 passed, 1 failed"
  exit 1
fi

# one case a build, so the build runs on one job
RRS_CASES=$out/cases/cases.txt RRS_OUT=$out tests/tb/run.sh "$build" all -j 1
cases=$?
python3 tools/rate_table.py "$out/$build/cases/$name/sim.log"
table=$?
exit $(( cases || table ))
