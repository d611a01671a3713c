#!/usr/bin/env bash
# usage: tests/unit/core/run.sh [behav|ecp5|all] [case ...]
# all (the default) runs every listed case in the behavioral build and the
# first two in the ecp5 build, and checks that a planted error is caught
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${RRS_OUT:-$root/build/core/unit}
mkdir -p "$out"

mode=${1:-all}
[ $# -gt 0 ] && shift
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(spray_skew duplicates drops message_lengths page_crossing large_pages faults
         late_translations dead_path loss_burst unaligned_window window_edge header_errors
         minimum_frames full_frames descriptor_in_flight trace_events)
fi

for tool in verilator python3; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

rtl=(
  rtl/core/rrs_pkg.sv
  rtl/core/rrs_msgunit_pkg.sv
  rtl/core/rrs_tracker_pkg.sv
  rtl/core/rrs_xcache_pkg.sv
  rtl/lib/rrs_arbiter_rr.sv
  rtl/lib/rrs_ecc_ram.sv
  rtl/lib/rrs_fifo_sync.sv
  rtl/lib/rrs_secded_dec.sv
  rtl/lib/rrs_secded_enc.sv
  rtl/core/rrs_port_rx.sv
  rtl/core/rrs_ack_tx.sv
  rtl/core/rrs_payload_alloc.sv
  rtl/core/rrs_payload_ram.sv
  rtl/core/rrs_payload.sv
  rtl/core/rrs_tracker_scan.sv
  rtl/core/rrs_tracker_bank.sv
  rtl/core/rrs_msgunit_pick.sv
  rtl/core/rrs_msgunit_wait.sv
  rtl/core/rrs_msgunit.sv
  rtl/core/rrs_xcache_ram.sv
  rtl/core/rrs_xcache_nodes.sv
  rtl/core/rrs_xcache.sv
  rtl/core/rrs_place.sv
  rtl/core/rrs_host_mux.sv
  rtl/core/rrs_core_time.sv
  rtl/core/rrs_core_commit.sv
  rtl/core/rrs_core_acks.sv
  rtl/core/rrs_core_table.sv
  rtl/core/rrs_core_outcome.sv
  rtl/core/rrs_core_free.sv
  rtl/core/rrs_core_holes.sv
  rtl/core/rrs_core_trace.sv
  rtl/core/rrs_core_counters.sv
  rtl/core/rrs_regs.sv
  rtl/core/rrs_core.sv
)
behav=(rtl/wrap/behav/rrs_sram_1r1w.sv rtl/wrap/behav/rrs_clock_gate.sv rtl/wrap/behav/rrs_clock_div2.sv)
ecp5=(rtl/wrap/ecp5/rrs_sram_1r1w.sv rtl/wrap/ecp5/rrs_ecp5_ebr.sv rtl/wrap/ecp5/rrs_clock_gate.sv
      rtl/wrap/ecp5/rrs_clock_div2.sv tests/tb/ecp5_sim/DP16KD.sv)
# RRS_TB_EXTRA names further testbench files, such as a lockstep reference
tb=(${RRS_TB_EXTRA:-} tests/unit/core/tb_core.sv)

for f in "${rtl[@]}" "${behav[@]}" "${ecp5[@]}" "${tb[@]}" tests/unit/core/scenario_files.py; do
  [ -e "$f" ] || { echo "missing file: $f"; echo "0 passed, 1 failed"; exit 1; }
done

passed=0
failed=0

# build WRAP
build() {
  local wrap=$1 work=$out/$1 extra
  if [ "$wrap" = ecp5 ]; then extra=("${ecp5[@]}"); else extra=("${behav[@]}"); fi
  mkdir -p "$work"
  timeout 1800 verilator --binary --timing -O2 -j 2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --top-module tb_core \
    -Mdir "$work/obj" "${extra[@]}" "${rtl[@]}" "${tb[@]}" > "$work/build.log" 2>&1
}

# a case is a name in tests/cases or a path to a scenario file
scenario_of() {
  case $1 in
    *.json) echo "$1" ;;
    *)      echo "tests/cases/$1.json" ;;
  esac
}

# run WRAP CASE [plusargs...]: leaves the result line in the log
run_case() {
  local wrap=$1 name=$2 work=$out/$1/$(basename "$2" .json)
  shift 2
  mkdir -p "$work"
  if ! python3 tests/unit/core/scenario_files.py "$(scenario_of "$name")" "$work" > "$work/prepare.log" 2>&1; then
    echo "FAIL $wrap $name: could not prepare the case, see $work/prepare.log"
    return 1
  fi
  timeout 1800 "$out/$wrap/obj/Vtb_core" +case="$work" "$@" > "$work/run.log" 2>&1
  return 0
}

result() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1
}

judge() {
  local wrap=$1 name=$(basename "$2" .json) log=$out/$1/$(basename "$2" .json)/run.log last
  last=$(result "$log")
  if [[ $last =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ] && ! grep -q '%Error' "$log"; then
    echo "pass  $wrap $name: $last"
    passed=$((passed + 1))
  else
    echo "FAIL  $wrap $name: ${last:-no result line}, see $log"
    grep -m 3 '^FAIL\|%Error' "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

wraps=()
case $mode in
  behav) wraps=(behav) ;;
  ecp5)  wraps=(ecp5) ;;
  all)   wraps=(behav ecp5) ;;
  *)     echo "unknown build $mode"; echo "0 passed, 1 failed"; exit 1 ;;
esac

for wrap in "${wraps[@]}"; do
  if ! build "$wrap"; then
    tail -n 20 "$out/$wrap/build.log"
    echo "FAIL $wrap build, see $out/$wrap/build.log"
    failed=$((failed + 1))
    continue
  fi
  list=("${cases[@]}")
  [ "$mode" = all ] && [ "$wrap" = ecp5 ] && list=("${cases[@]:0:2}")
  for name in "${list[@]}"; do
    if run_case "$wrap" "$name"; then
      judge "$wrap" "$name"
    else
      failed=$((failed + 1))
    fi
  done
done

# a wrong expectation must be caught
if [ "$mode" = all ] && [ -x "$out/behav/obj/Vtb_core" ]; then
  name=${cases[0]}
  if run_case behav "$name" +plant; then
    last=$(result "$out/behav/$(basename "$name" .json)/run.log")
    if [[ $last =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]]; then
      echo "pass  planted expectation error caught: $last"
      passed=$((passed + 1))
    else
      echo "FAIL  planted expectation error not caught: ${last:-no result line}"
      failed=$((failed + 1))
    fi
  else
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
