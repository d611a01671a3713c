#!/usr/bin/env bash
# usage: tests/tb/run.sh behav|ecp5 [short|regress|all|CASE...] [-j N] [--keep-going]
# COVERAGE=1 builds with line coverage and writes coverage.dat beside each case
# a CASE is a line of tests/tb/cases.txt, or of RRS_CASES if set, or the name of a scenario in tests/cases
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${1:-}
case $build in
  behav|ecp5) shift ;;
  *) echo "usage: tests/tb/run.sh behav|ecp5 [short|regress|all|CASE...] [-j N]"; echo "0 passed, 1 failed"; exit 2 ;;
esac

jobs=2
selection=()
while [ $# -gt 0 ]; do
  case $1 in
    -j) jobs=$2; shift 2 ;;
    *) selection+=("$1"); shift ;;
  esac
done
[ ${#selection[@]} -eq 0 ] && selection=(short)

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

out=${RRS_OUT:-$root/build/tb}/$build
mkdir -p "$out"
export PYTHONPATH=$root/model${PYTHONPATH:+:$PYTHONPATH}

# case list: name scenario [scenario2tb options] [+plusargs]
list=${RRS_CASES:-tests/tb/cases.txt}
cases=()
for item in "${selection[@]}"; do
  case $item in
    short|regress|all)
      while read -r name tags rest; do
        [[ -z $name || $name == \#* ]] && continue
        if [ "$item" = all ] || [[ ,$tags, == *,$item,* ]]; then cases+=("$name"); fi
      done < "$list" ;;
    *) cases+=("$item") ;;
  esac
done

line_of() {
  local name=$1
  awk -v n="$name" '$1 == n { print; exit }' "$list"
}

# sources: the image, the technology folder of the build, device and board models
sources=(rtl/core/rrs_pkg.sv)
for file in rtl/core/*_pkg.sv; do
  [ "$file" = rtl/core/rrs_pkg.sv ] || sources+=("$file")
done
sources+=(rtl/lib/*.sv "rtl/wrap/$build"/*.sv)
for file in rtl/core/*.sv rtl/fpga/*.sv; do
  [[ $file == *_pkg.sv ]] || sources+=("$file")
done
sources+=(tests/tb/ecp5_sim/*.sv)
for file in tests/tb/cells/*.sv; do
  [ -e "tests/tb/ecp5_sim/$(basename "$file")" ] || sources+=("$file")
done
sources+=(tests/tb/case_files.sv tests/tb/models/sdram_model.sv tests/tb/models/usb_fifo_model.sv tests/tb/sdram_board.sv
          tests/tb/rgmii_phy.sv tests/tb/edge_watch.sv tests/tb/rate_watch.sv tests/tb/tb_top.sv)
for file in "${sources[@]}"; do
  [ -e "$file" ] || { echo "missing file: $file"; echo "0 passed, 1 failed"; exit 1; }
done

echo "building the $build image"
start=$(date +%s)
if ! verilator --binary --timing -O2 -j "$jobs" --top-module tb_top -Mdir "$out/obj" -o sim \
     -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
     -Itests/tb -CFLAGS -O1 ${COVERAGE:+--coverage-line} "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 -E '%Error' "$out/build.log"
  echo "FAIL build, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# one case: prediction, testbench files, simulation; prints one result line
run_case() {
  local name=$1 line scenario options=() plusargs=() dir log summary code seconds
  line=$(line_of "$name")
  if [ -z "$line" ]; then
    line="$name - tests/cases/$name.json"
  fi
  read -r _ tags scenario rest <<< "$line"
  for word in $rest; do
    case $word in
      +*) plusargs+=("$word") ;;
      *) options+=("$word") ;;
    esac
  done
  dir=$out/cases/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  log=$dir/sim.log
  seconds=$(date +%s)
  if [ ! -e "$scenario" ]; then
    echo "FAIL  $name: no scenario $scenario"; return
  fi
  if ! python3 -m rrsmodel predict "$scenario" "$dir/prediction.json" > "$dir/predict.log" 2>&1; then
    echo "FAIL  $name: the model did not predict the scenario, see $dir/predict.log"; return
  fi
  if ! python3 tools/scenario2tb.py "$scenario" "$dir/prediction.json" "$dir" "${options[@]}" \
       > "$dir/scenario2tb.log" 2>&1; then
    echo "FAIL  $name: scenario2tb failed, see $dir/scenario2tb.log"; return
  fi
  [ -n "${COVERAGE:-}" ] && plusargs+=("+verilator+coverage+file+$dir/coverage.dat")
  timeout 1800 "$out/obj/sim" "+case=$dir" "${plusargs[@]}" > "$log" 2>&1
  code=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  seconds=$(( $(date +%s) - seconds ))

  # a case run against a prediction with one byte flipped must fail on that byte
  if [[ ,$tags, == *,flip,* ]]; then
    local flipped
    flipped=$(sed -n 's/.*expected byte at 0x\([0-9a-f]*\) flipped.*/\1/p' "$dir/scenario2tb.log")
    if [ -n "$flipped" ] && [[ $summary =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]] &&
       grep -qiE "^FAIL host memory 0*$flipped:" "$log"; then
      echo "PASS  $name: the flipped byte at 0x$flipped is reported ($summary, $seconds s)"
    else
      echo "FAIL  $name: the flipped byte ${flipped:+at 0x$flipped }was not reported, see $log"
    fi
    return
  fi

  if [ $code -eq 0 ] && [[ $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
    echo "PASS  $name: $summary ($seconds s)"
  else
    [ $code -eq 124 ] && summary="killed after 1,800 s"
    echo "FAIL  $name: ${summary:-no summary, exit $code} ($seconds s), see $log"
    grep -m 8 -E '^FAIL|time-out|could not|no answer' "$log" | sed 's/^/        /'
  fi
}

results=$out/results.txt
: > "$results"
export -f run_case line_of
export out list COVERAGE
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c 'run_case "$1"' _ {} | tee -a "$results"

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
[ $((passed + failed)) -ne ${#cases[@]} ] && failed=$(( ${#cases[@]} - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
