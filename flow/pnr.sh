#!/usr/bin/env bash
# usage: flow/pnr.sh [SEED] [nextpnr option...]   (after yosys -s flow/synth.ys)
set -uo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
[ $# -gt 0 ] && shift
out=build/top/seed$seed
mkdir -p "$out"
rm -f "$out/routed.json" "$out/rrs_top.config" "$out/rrs_top.bit" "$out/report.json" "$out"/place.*

# the block rams are fixed at the sites of constraints/ebr_sites.txt, and the
# placement is written out before routing for tools/ebr_floorplan.py.
# nextpnr exits 1 when a clock misses its target, but still writes the routed
# design and its report, so the bitstream and the reports are made either way.
# Timing is judged by tools/timing_report.py, so this script fails only when
# the run leaves no routed design, report or bitstream.
RRS_PLACE_DUMP="$out/place" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/top/rrs_top.json --lpf constraints/rrs.lpf \
  --pre-place flow/ebr_sites.py --pre-route flow/place_dump.py \
  --placer static --seed "$seed" "$@" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/rrs_top.config" \
  -l "$out/pnr.log" > /dev/null 2>&1
echo "$?" > "$out/rc"
status=0

if [ -s "$out/rrs_top.config" ]; then
  ecppack --compress "$out/rrs_top.config" "$out/rrs_top.bit" || status=1
else
  echo "seed $seed: no routed configuration, see $out/pnr.log"
  status=1
fi
for file in routed.json report.json rrs_top.bit; do
  [ -s "$out/$file" ] || { echo "seed $seed: no $file"; status=1; }
done

grep -E "Max frequency for clock" "$out/pnr.log" | tail -n 6 | sed "s/^/seed $seed: /"
exit $status
