#!/usr/bin/env bash
# usage: flow/ooc.sh TOP OUTDIR MHZ FILE...
# MHZ is one frequency for every clock, or a list such as clk_tx=166,clk=66.7
set -euo pipefail
top=$1; out=$2; mhz=$3; shift 3
mkdir -p "$out"

files=()
for f in rtl/core/rrs_pkg.sv "$@"; do files+=("$f"); done
for f in rtl/wrap/ecp5/*.sv; do [ -e "$f" ] && files+=("$f"); done

yosys -q -l "$out/synth.log" -p "read_slang ${files[*]} --top $top; hierarchy -top $top; synth_ecp5 -top $top -nowidelut -nodsp -json $out/$top.json; stat" >/dev/null

# named clocks get their own target
clocks=()
names=()
if [[ $mhz == *=* ]]; then
  : > "$out/clocks.py"
  IFS=, read -ra pairs <<< "$mhz"
  for pair in "${pairs[@]}"; do
    echo "ctx.addClock(\"${pair%%=*}\", ${pair#*=})" >> "$out/clocks.py"
    names+=("${pair%%=*}")
  done
  clocks=(--pre-pack "$out/clocks.py")
  mhz=${pairs[0]#*=}
fi

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$top.json" \
  --out-of-context --freq "$mhz" --placer static --seed 1 "${clocks[@]}" \
  --report "$out/report.json" -l "$out/pnr.log" >/dev/null 2>&1 || { echo "nextpnr failed, see $out/pnr.log"; exit 1; }

# nextpnr only warns about a clock name that is not a net, so each must be reported
grep -q "Max frequency for clock" "$out/pnr.log" || { echo "no clock timed, see $out/pnr.log"; exit 1; }
for name in "${names[@]}"; do
  grep -q "Max frequency for clock *'$name'" "$out/pnr.log" || { echo "clock $name not timed, see $out/pnr.log"; exit 1; }
done

grep -E "Max frequency for clock|Info: Device utilisation" -A0 "$out/pnr.log" | tail -n 8
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/pnr.log" | sed -n 1,3p
