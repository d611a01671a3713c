#!/usr/bin/env bash
# usage: tests/unit/sdram/run.sh [quick]
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=${RRS_OUT:-$root/build/top/unit_sdram}
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5
quick=0
[ "${1:-}" = quick ] && quick=1

sources=(tests/unit/sdram/tb_sdram.sv tests/tb/models/sdram_model.sv
         rtl/fpga/rrs_sdram.sv rtl/fpga/rrs_sdram_io.sv
         tests/tb/ecp5_sim/ODDRX1F.sv "$cells/common_sim.vh")

simulate() {
  local name=$1; shift
  iverilog -g2012 -I "$cells" "$@" -o "$out/$name" "${sources[@]}" \
    > "$out/$name.build.log" 2>&1 || { cat "$out/$name.build.log"; return 1; }
  timeout 1800 vvp -n "$out/$name" > "$out/$name.log" 2>&1
}

simulate tb -Ptb_sdram.QUICK=$quick
grep -E "^(PASS|FAIL|     )" "$out/tb.log"
summary=$(sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$/\1 \2/p' "$out/tb.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "FAIL testbench ended without a summary, see $out/tb.log"
  passed=0; failed=1
else
  read -r passed failed <<< "$summary"
fi

# the same run with tRCD one cycle short must be caught by the device model
simulate broken -Ptb_sdram.BROKEN=1 -Ptb_sdram.QUICK=1
if grep -q "error: tRCD" "$out/broken.log" && grep -q "^[0-9]* passed, [1-9][0-9]* failed$" "$out/broken.log"; then
  echo "PASS controller with tRCD one cycle short is caught"
  passed=$((passed + 1))
else
  echo "FAIL controller with tRCD one cycle short was not caught, see $out/broken.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
