#!/usr/bin/env bash
# usage: tests/unit/msgunit/run.sh [build folder]
# runs the suite on behavioural memories and on the ECP5 wrappers with eight
# seeds, then checks that a reference broken on purpose is caught
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/msgunit/sim}
mkdir -p "$out"
cd "$root"

common=(
  rtl/core/rrs_pkg.sv
  rtl/core/rrs_msgunit_pkg.sv
  rtl/lib/rrs_secded_enc.sv
  rtl/lib/rrs_secded_dec.sv
  rtl/lib/rrs_ecc_ram.sv
  rtl/lib/rrs_fifo_sync.sv
  rtl/core/rrs_msgunit_pick.sv
  rtl/core/rrs_msgunit_wait.sv
  rtl/core/rrs_msgunit.sv
  tests/unit/msgunit/tb_msgunit.sv
)
behav=(rtl/wrap/behav/rrs_sram_1r1w.sv)
ecp5=(tests/tb/ecp5_sim/DP16KD.sv rtl/wrap/ecp5/rrs_ecp5_ebr.sv rtl/wrap/ecp5/rrs_sram_1r1w.sv)

build() {
  verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_msgunit -Mdir "$out/$1" "${@:2}" > "$out/$1.log" 2>&1 \
    || { tail -n 30 "$out/$1.log"; echo "build $1 failed"; exit 1; }
}

# seed 1 prints its whole run, the others their result lines
failures=0

suite() {
  local log="$out/$1.seed$2.run.log" status=0
  "$out/$1/Vtb_msgunit" +verilator+seed+$2 > "$log" 2>&1 || status=$?
  if [ "$2" = 1 ]; then cat "$log"; else grep -E "^(FAIL|time-out|[0-9]+ passed)" "$log" | sed "s/^/$1 seed $2: /" || true; fi
  if [ $status != 0 ] || ! grep -q "^[0-9]* passed, 0 failed$" "$log" || grep -q "%Error" "$log"; then
    echo "suite failed on $1 with seed $2 (exit $status, $log)"
    failures=$((failures + 1))
  fi
}

build behav "${common[@]}" "${behav[@]}"
build ecp5 "${common[@]}" "${ecp5[@]}"

# the testbench's ready and delay patterns follow the seed, and some orders
# of events come up on a few seeds only
for seed in 1 2 3 4 5 6 7 8; do
  suite behav $seed
  suite ecp5 $seed
done
if [ $failures != 0 ]; then echo "$failures suite runs failed"; exit 1; fi

"$out/behav/Vtb_msgunit" +verilator+seed+1 +plant > "$out/plant.log" 2>&1 || true
if grep -q "^[0-9]* passed, 0 failed$" "$out/plant.log"; then
  echo "planted reference error was not caught"
  exit 1
fi
echo "planted reference error caught: $(grep -E '^[0-9]+ passed' "$out/plant.log")"
