#!/usr/bin/env bash
# usage: tests/tb/mdio_phy_check.sh
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

command -v verilator >/dev/null || { echo "missing tool: verilator"; echo "0 passed, 1 failed"; exit 1; }
out=${RRS_OUT:-$root/build/mdio_phy_check}
mkdir -p "$out"

if ! verilator --binary --timing -O1 --top-module mdio_phy_check -Mdir "$out/obj" -o sim \
     -Wno-fatal -Wno-lint -Wno-style tests/tb/mdio_phy.sv tests/tb/mdio_phy_check.sv > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "FAIL build, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 300 "$out/obj/sim" > "$out/sim.log" 2>&1
code=$?
grep -E '^(PASS|FAIL)' "$out/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
if [ $code -ne 0 ] || ! [[ $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  echo "FAIL the MDIO PHY model check (exit $code), see $out/sim.log"
  echo "${summary:-0 passed, 1 failed}" | sed 's/^\([0-9]*\) passed, 0 failed$/\1 passed, 1 failed/'
  exit 1
fi
echo "$summary"
