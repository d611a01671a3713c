#!/usr/bin/env bash
# usage: tests/tb/run_netlist.sh [CASE] [--reuse]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

name=message_lengths
reuse=0
for arg in "$@"; do
  case $arg in
    --reuse) reuse=1 ;;
    *) name=$arg ;;
  esac
done

for tool in yosys yosys-config verilator python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

out=${RRS_OUT:-$root/build/tb}/netlist
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5
[ -e "$cells/cells_sim.v" ] || { echo "missing $cells/cells_sim.v"; echo "0 passed, 1 failed"; exit 1; }
export PYTHONPATH=$root/model${PYTHONPATH:+:$PYTHONPATH}

# the flow's own synthesis steps, written out as a verilog netlist
steps=$(grep -E '^(read_slang|hierarchy|synth_ecp5) ' flow/synth.ys)
if [ "$(grep -c . <<< "$steps")" -ne 3 ]; then
  echo "cannot find the read_slang, hierarchy and synth_ecp5 steps in flow/synth.ys"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ $reuse -eq 0 ] || [ ! -s "$out/rrs_top.v" ]; then
  echo "synthesizing"
  start=$(date +%s)
  if ! yosys -q -l "$out/synth.log" -p "$steps
      write_verilog -noattr $out/rrs_top.v" > /dev/null 2>&1; then
    grep -m 10 -i error "$out/synth.log"
    echo "FAIL synthesis, see $out/synth.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "synthesized in $(( $(date +%s) - start )) s"
fi

# the device's own cell models, and the project's models of the cells that
# yosys keeps as black boxes, in cells_bb.v or as empty modules in cells_sim.v
sim_blackboxes=$(grep -A1 -F '(* blackbox *)' "$cells/cells_sim.v" | grep -oE '^module [A-Za-z0-9_]+' | cut -d' ' -f2)
blackboxes=()
for cell in $(grep -oE '^module [A-Za-z0-9_]+' "$cells/cells_bb.v" | cut -d' ' -f2) $sim_blackboxes; do
  grep -qE "^  $cell " "$out/rrs_top.v" || continue
  if [ ! -e "tests/tb/ecp5_sim/$cell.sv" ]; then
    echo "no simulation model for the black box $cell in the netlist"
    echo "0 passed, 1 failed"
    exit 1
  fi
  blackboxes+=("tests/tb/ecp5_sim/$cell.sv")
done

# the empty DP16KD of cells_sim.v would win over the project's model and read
# zeros from every block ram, so the copy leaves out its empty modules
patched=$out/cells
mkdir -p "$patched"
awk '$0 == "(* blackbox *)" { held = 1; next }
     held && /^module / { skip = 1 }
     held { held = 0; if (!skip) print "(* blackbox *)" }
     skip { if (/^endmodule/) skip = 0; next }
     { print }' "$cells/cells_sim.v" > "$patched/cells_sim.v"
for cell in $sim_blackboxes; do
  if grep -qE "^module $cell\b" "$patched/cells_sim.v"; then
    echo "cannot remove the empty $cell from the cell models"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Verilator cannot take the z test on T in the I/O cell model; the netlist
# drives T from logic, so a copy without the test behaves the same
sed 's/if (T === 1.bz) T_pd = 1.b0; else T_pd = T;/T_pd = T;/' "$cells/common_sim.vh" > "$patched/common_sim.vh"
grep -q 'T_pd = T;' "$patched/common_sim.vh" || { echo "cannot patch the I/O cell model"; echo "0 passed, 1 failed"; exit 1; }

echo "building the netlist testbench"
start=$(date +%s)
if ! verilator --binary --timing -O1 -j 3 --top-module tb_top -Mdir "$out/obj" -o sim -DNETLIST \
     -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING \
     -I"$patched" -I"$cells" -Itests/tb -CFLAGS -O1 "$patched/cells_sim.v" "${blackboxes[@]}" "$out/rrs_top.v" \
     tests/tb/case_files.sv tests/tb/models/sdram_model.sv tests/tb/models/usb_fifo_model.sv tests/tb/sdram_board.sv \
     tests/tb/rgmii_phy.sv tests/tb/mdio_phy.sv tests/tb/tb_top.sv \
     > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "FAIL netlist testbench build, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# one short case, without the frames at reset edges that need the reset nets
line=$(awk -v n="$name" '$1 == n { print; exit }' tests/tb/cases.txt)
read -r _ _ scenario _ <<< "${line:-$name - tests/cases/$name.json}"
dir=$out/cases/$name
rm -rf "$dir"
mkdir -p "$dir"
if ! python3 -m rrsmodel predict "$scenario" "$dir/prediction.json" > "$dir/predict.log" 2>&1 ||
   ! python3 tools/scenario2tb.py "$scenario" "$dir/prediction.json" "$dir" --no-edges > "$dir/scenario2tb.log" 2>&1 ||
   ! python3 tests/tb/extra_keys.py "$scenario" "$dir" >> "$dir/scenario2tb.log" 2>&1; then
  echo "FAIL $name: no prediction or testbench files, see $dir"
  echo "0 passed, 1 failed"
  exit 1
fi
timeout 3600 "$out/obj/sim" "+case=$dir" > "$dir/sim.log" 2>&1
code=$?
grep -E '^FAIL|time-out|could not|no answer' "$dir/sim.log" | head -n 20
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/sim.log" | tail -n 1)
if [ $code -ne 0 ] || ! [[ $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  echo "FAIL netlist smoke run of $name (exit $code), see $dir/sim.log"
  echo "${summary:-0 passed, 1 failed}" | sed 's/^\([0-9]*\) passed, 0 failed$/\1 passed, 1 failed/'
  exit 1
fi
echo "PASS netlist smoke run of $name"
echo "$summary"
