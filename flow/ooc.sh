#!/usr/bin/env bash
# usage: flow/ooc.sh TOP OUTDIR MHZ FILE...
set -euo pipefail
top=$1; out=$2; mhz=$3; shift 3
mkdir -p "$out"

files=()
for f in rtl/core/rrs_pkg.sv "$@"; do files+=("$f"); done
for f in rtl/wrap/ecp5/*.sv; do [ -e "$f" ] && files+=("$f"); done

yosys -q -l "$out/synth.log" -p "read_slang ${files[*]} --top $top; hierarchy -top $top; synth_ecp5 -top $top -nowidelut -nodsp -json $out/$top.json; stat" >/dev/null
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$top.json" \
  --out-of-context --freq "$mhz" --placer static --seed 1 \
  --report "$out/report.json" -l "$out/pnr.log" >/dev/null 2>&1 || { echo "nextpnr failed, see $out/pnr.log"; exit 1; }

grep -E "Max frequency for clock|Info: Device utilisation" -A0 "$out/pnr.log" | tail -n 8
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/pnr.log" | head -n 3
