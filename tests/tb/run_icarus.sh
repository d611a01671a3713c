#!/usr/bin/env bash
# usage: tests/tb/run_icarus.sh [behav|ecp5]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-behav}
out=build/tb/icarus_$build
mkdir -p "$out"

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

# Icarus cannot read the named assignment patterns of the core, so it
# simulates the design as yosys elaborates it, with the device cells left as
# black boxes and filled in from the simulation models
if ! yosys -q -l "$out/elaborate.log" -p "
    read_slang -D SYNTHESIS --top rrs_top rtl/core/rrs_pkg.sv rtl/fpga/rrs_top.sv -v rtl/core/*.sv -v rtl/lib/*.sv -v rtl/wrap/$build/*.sv -v rtl/fpga/*.sv -v flow/ecp5_prototype_cells.sv
    hierarchy -top rrs_top
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $out/rrs_top_rtl.v" > /dev/null 2>&1; then
  grep -m 10 -i error "$out/elaborate.log"
  echo "FAIL elaboration, see $out/elaborate.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# the traffic case: the first three frames of message_lengths, which carry a
# zero-length, a one-byte and a 1,024-byte message of one qp
case_dir=$out/case
rm -rf "$case_dir"
mkdir -p "$case_dir"
cut='import json, sys
scenario = json.load(open(sys.argv[1]))
scenario["frames"] = scenario["frames"][:3]
scenario["end"] = scenario["frames"][-1]["time"] + 60000
json.dump(scenario, open(sys.argv[2], "w"))'
if ! { python3 -c "$cut" tests/cases/message_lengths.json "$case_dir/four_state.json" &&
       PYTHONPATH=model python3 -m rrsmodel predict "$case_dir/four_state.json" "$case_dir/prediction.json" &&
       python3 tools/scenario2tb.py "$case_dir/four_state.json" "$case_dir/prediction.json" "$case_dir" &&
       python3 tests/tb/extra_keys.py "$case_dir/four_state.json" "$case_dir"; } \
     > "$case_dir/prepare.log" 2>&1; then
  tail -n 5 "$case_dir/prepare.log"
  echo "FAIL four-state case, see $case_dir/prepare.log"
  echo "0 passed, 1 failed"
  exit 1
fi

models=(tests/tb/ecp5_sim/EHXPLLL.sv tests/tb/ecp5_sim/DELAYG.sv tests/tb/ecp5_sim/IDDRX1F.sv tests/tb/ecp5_sim/ODDRX1F.sv)
[ "$build" = ecp5 ] && models+=(tests/tb/ecp5_sim/DP16KD.sv)
for file in tests/tb/cells/*.sv; do
  [ -e "tests/tb/ecp5_sim/$(basename "$file")" ] && models+=("tests/tb/ecp5_sim/$(basename "$file")") || models+=("$file")
done

start=$(date +%s)
if ! iverilog -g2012 -I tests/tb -s tb_idle -o "$out/idle.vvp" "$out/rrs_top_rtl.v" "${models[@]}" \
     tests/tb/case_files.sv tests/tb/models/sdram_model.sv tests/tb/models/usb_fifo_model.sv \
     tests/tb/sdram_board.sv tests/tb/tb_idle.sv \
     > "$out/build.log" 2>&1; then
  head -n 20 "$out/build.log"
  echo "FAIL four-state build, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

passed=0
failed=0

# the run itself, and once with an unknown value forced on a pin, which the
# check must catch
start=$(date +%s)
timeout 3600 vvp -n "$out/idle.vvp" "+case=$case_dir" > "$out/idle.log" 2>&1
code=$?
grep -E '^(PASS|FAIL|note|figures)|unknown|time-out|us: ' "$out/idle.log" | grep -v 'tb_idle.board.device' | head -n 40
if [ $code -eq 0 ] && grep -qE '^[1-9][0-9]* passed, 0 failed$' "$out/idle.log"; then
  echo "PASS four-state run through reset, SDRAM initialization and traffic ($(( $(date +%s) - start )) s)"
  passed=$((passed + 1))
else
  echo "FAIL four-state run (exit $code), see $out/idle.log"
  failed=$((failed + 1))
fi

start=$(date +%s)
timeout 3600 vvp -n "$out/idle.vvp" "+case=$case_dir" +plant_x > "$out/planted.log" 2>&1
if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$out/planted.log" &&
   grep -q '^FAIL control outputs known after reset' "$out/planted.log"; then
  echo "PASS an unknown value planted on eth_mdc is caught ($(( $(date +%s) - start )) s)"
  passed=$((passed + 1))
else
  echo "FAIL an unknown value planted on eth_mdc was not caught, see $out/planted.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
