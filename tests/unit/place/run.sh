#!/usr/bin/env bash
# usage: tests/unit/place/run.sh [build folder]
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/place/sim}
mkdir -p "$out"
cd "$root"

library=(
  rtl/lib/rrs_secded_enc.sv
  rtl/lib/rrs_secded_dec.sv
  rtl/lib/rrs_ecc_ram.sv
  rtl/lib/rrs_fifo_sync.sv
  rtl/lib/rrs_arbiter_rr.sv
  rtl/core/rrs_payload_alloc.sv
  rtl/core/rrs_payload_ram.sv
  rtl/core/rrs_payload.sv
)

passed=0
failed=0

# build WORK WRAP PLACE MUX
build() {
  local work=$1 wrap=$2 place=$3 mux=$4
  local extra=(rtl/wrap/$wrap/*.sv)
  [ "$wrap" = ecp5 ] && extra+=(tests/tb/ecp5_sim/DP16KD.sv)
  mkdir -p "$work"
  timeout 1200 verilator --binary --timing -O2 -j 4 --timescale 1ns/1ps --output-split-cfuncs 0 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --top-module tb_place \
    -Mdir "$work/obj" rtl/core/rrs_pkg.sv "${extra[@]}" "${library[@]}" "$place" "$mux" \
    tests/unit/place/tb_place.sv > "$work/build.log" 2>&1
}

# summary LOG: prints "passed failed", or nothing without a result line
summary() {
  sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$1" | tail -n 1
}

for wrap in behav ecp5; do
  work=$out/$wrap
  if ! build "$work" "$wrap" rtl/core/rrs_place.sv rtl/core/rrs_host_mux.sv; then
    tail -n 20 "$work/build.log"
    echo "FAIL $wrap build, see $work/build.log"
    failed=$((failed + 1))
    continue
  fi

  # the behavioral build runs four seeds, so that resets land at other points
  seeds=(1)
  [ "$wrap" = behav ] && seeds=(1 2 3 4)
  for seed in "${seeds[@]}"; do
    log=$work/run$seed.log
    timeout 1800 "$work/obj/Vtb_place" +verilator+seed+$seed > "$log" 2>&1
    grep -E "^(FAIL|minimum|full-size|acknowledgment|replay)|: [A-Z_]+: " "$log" | sed "s/^/$wrap seed $seed: /"
    result=$(summary "$log")
    if [ -z "$result" ]; then
      echo "FAIL $wrap seed $seed ended without a result line, see $log"
      failed=$((failed + 1))
      continue
    fi
    read -r p f <<< "$result"
    if grep -q "%Error\|%Fatal" "$log"; then
      echo "FAIL $wrap seed $seed stopped on an error, see $log"
      f=$((f + 1))
    fi
    echo "$wrap seed $seed: $p passed, $f failed"
    passed=$((passed + p))
    failed=$((failed + f))
  done
done

# the checks must catch faults planted in the host model
work=$out/behav
for plant in 1 2; do
  if [ ! -x "$work/obj/Vtb_place" ]; then
    echo "FAIL planted fault $plant: no simulator was built"
    failed=$((failed + 1))
    continue
  fi
  timeout 1800 "$work/obj/Vtb_place" +verilator+seed+1 +plant=$plant > "$work/plant$plant.log" 2>&1
  result=$(summary "$work/plant$plant.log")
  if [ -n "$result" ] && [ "${result#* }" != 0 ]; then
    echo "PASS planted fault $plant caught: $(grep '^FAIL' "$work/plant$plant.log" | head -n 2 | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    echo "FAIL planted fault $plant was not caught, see $work/plant$plant.log"
    failed=$((failed + 1))
  fi
done

# and faults planted in copies of the design
mutants=(
  "replay starts one burst late#rtl/core/rrs_host_mux.sv#replay_ptr     <= retire_rdata.start;#replay_ptr     <= retire_rdata.start + 10'd1;"
  "records never leave on an idle channel#rtl/core/rrs_host_mux.sv#(cr_valid \&\& !contiguous) || idle_expired)#(cr_valid \&\& !contiguous))"
  "second piece follows the first page#rtl/core/rrs_place.sv#address    <= job.pa1\[26:4\];#address    <= address + 23'd1;"
)
index=0
for mutant in "${mutants[@]}"; do
  index=$((index + 1))
  IFS='#' read -r name file from to <<< "$mutant"
  work=$out/mutant$index
  mkdir -p "$work"
  copy=$work/$(basename "$file")
  if ! sed "s#$from#$to#" "$file" > "$copy" || cmp -s "$file" "$copy"; then
    echo "FAIL mutant '$name' did not apply"
    failed=$((failed + 1))
    continue
  fi
  place=rtl/core/rrs_place.sv
  mux=rtl/core/rrs_host_mux.sv
  [ "$(basename "$file")" = rrs_place.sv ] && place=$copy
  [ "$(basename "$file")" = rrs_host_mux.sv ] && mux=$copy
  if ! build "$work" behav "$place" "$mux"; then
    echo "FAIL mutant '$name' did not build, see $work/build.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 1800 "$work/obj/Vtb_place" +verilator+seed+1 > "$work/run.log" 2>&1
  result=$(summary "$work/run.log")
  if [ -n "$result" ] && [ "${result#* }" != 0 ]; then
    echo "PASS mutant '$name' caught: $(grep '^FAIL' "$work/run.log" | head -n 2 | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    echo "FAIL mutant '$name' was not caught, see $work/run.log"
    failed=$((failed + 1))
  fi
done

# request log: each translation tag retires its own entry, and a replay
# sends every open request once; the first mutant puts the page-1 positions
# of packets 448 to 575 in the block ram rows of other bypasses
log_check() {
  local name=$1 mux=$2 expect=$3 work=$out/$1 result p f
  mkdir -p "$work"
  if ! timeout 1200 verilator --binary --timing -O2 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --top-module tb_request_log -Mdir "$work/obj" rtl/core/rrs_pkg.sv \
      rtl/wrap/behav/*.sv "$mux" tests/unit/place/tb_request_log.sv > "$work/build.log" 2>&1; then
    echo "FAIL $name did not build, see $work/build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 1800 "$work/obj/Vtb_request_log" +verilator+seed+1 +verilator+error+limit+100000 > "$work/run.log" 2>&1
  grep -E "^(pass|FAIL) " "$work/run.log" | sed "s/^/$name: /"
  result=$(summary "$work/run.log")
  if [ -z "$result" ]; then
    echo "FAIL $name ended without a result line, see $work/run.log"
    failed=$((failed + 1))
    return
  fi
  read -r p f <<< "$result"
  if [ "$expect" = pass ] && [ "$f" = 0 ] && [ "$p" -gt 0 ] && ! grep -q "%Error\|%Fatal" "$work/run.log"; then
    echo "PASS $name: $p passed, 0 failed"
    passed=$((passed + 1))
  elif [ "$expect" = fail ] && [ "$f" != 0 ]; then
    echo "PASS $name caught: $p passed, $f failed"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $p passed, $f failed, see $work/run.log"
    failed=$((failed + 1))
  fi
}

log_check request-log rtl/core/rrs_host_mux.sv pass
mkdir -p "$out/request-log-mutant"
copy=$out/request-log-mutant/rrs_host_mux.sv
sed 's#return {tag\[9\] || \&tag\[8:6\], 1'"'"'b1, ~tag\[9:0\]};#return {1'"'"'b0, 1'"'"'b1, ~tag[9:0]};#' \
  rtl/core/rrs_host_mux.sv > "$copy"
if cmp -s rtl/core/rrs_host_mux.sv "$copy"; then
  echo "FAIL request-log mutant did not apply"
  failed=$((failed + 1))
else
  log_check request-log-mutant "$copy" fail
fi

# the second mutant keys the prefetch-table tags as fills of their set
mkdir -p "$out/request-log-entry-mutant"
copy=$out/request-log-entry-mutant/rrs_host_mux.sv
sed "s#if (tag\[11:10\] == 2'b01)#if (1'b0)#" rtl/core/rrs_host_mux.sv > "$copy"
if cmp -s rtl/core/rrs_host_mux.sv "$copy"; then
  echo "FAIL request-log entry mutant did not apply"
  failed=$((failed + 1))
else
  log_check request-log-entry-mutant "$copy" fail
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
