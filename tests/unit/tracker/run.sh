#!/usr/bin/env bash
# usage: tests/unit/tracker/run.sh [quick]
# quick runs Verilator with the behavioral wrappers only
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${RRS_OUT:-$root/build/tracker/unit}
mkdir -p "$out"
mode=${1:-full}

for tool in verilator iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

rtl=(rtl/core/rrs_pkg.sv rtl/core/rrs_tracker_pkg.sv
     rtl/lib/rrs_secded_enc.sv rtl/lib/rrs_secded_dec.sv rtl/lib/rrs_ecc_ram.sv rtl/lib/rrs_fifo_sync.sv
     rtl/core/rrs_tracker_scan.sv rtl/core/rrs_tracker_bank.sv)
behav=(rtl/wrap/behav/rrs_clock_gate.sv rtl/wrap/behav/rrs_clock_div2.sv rtl/wrap/behav/rrs_sram_1r1w.sv)
ecp5=(rtl/wrap/ecp5/rrs_clock_gate.sv rtl/wrap/ecp5/rrs_clock_div2.sv rtl/wrap/ecp5/rrs_sram_1r1w.sv
      rtl/wrap/ecp5/rrs_ecp5_ebr.sv tests/tb/ecp5_sim/DP16KD.sv)
tb=tests/unit/tracker/tb_tracker.sv

for f in "${rtl[@]}" "${behav[@]}" "${ecp5[@]}" "$tb"; do
  [ -e "$f" ] || { echo "missing file: $f"; echo "0 passed, 1 failed"; exit 1; }
done

runs_passed=0
runs_failed=0

# a run passes only on a final "N passed, 0 failed" line with N above zero
judge() {
  local name=$1 log=$2 expect=$3 last ok=0
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if [[ $last =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then ok=1; fi
  grep -h '^stat' "$log" | sed "s/^/  [$name] /" || true
  if [ "$expect" = pass ] && [ $ok = 1 ]; then
    echo "pass  $name: $last"; runs_passed=$((runs_passed + 1))
  elif [ "$expect" = fail ] && [ $ok = 0 ] && [ -n "$last" ]; then
    echo "pass  $name caught the planted fault: $last"; runs_passed=$((runs_passed + 1))
  else
    echo "FAIL  $name: ${last:-no result line}, see $log"; runs_failed=$((runs_failed + 1))
  fi
}

verilator_run() {
  local name=$1 expect=$2 bank=$3; shift 3
  local dir=$out/$name wraps=("${behav[@]}")
  [[ $name == *ecp5* ]] && wraps=("${ecp5[@]}")
  rm -rf "$dir"; mkdir -p "$dir"
  local files=("${rtl[@]}")
  files[${#files[@]}-1]=$bank
  if ! verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tracker \
       -Mdir "$dir/obj" -CFLAGS -O2 "${files[@]}" "${wraps[@]}" "$tb" >"$dir/build.log" 2>&1; then
    echo "FAIL  $name: verilator build failed, see $dir/build.log"; runs_failed=$((runs_failed + 1)); return
  fi
  timeout 3600 "$dir/obj/Vtb_tracker" "$@" >"$dir/sim.log" 2>&1 || true
  judge "$name" "$dir/sim.log" "$expect"
}

icarus_run() {
  local name=$1; shift
  local dir=$out/$name wraps=("${behav[@]}")
  [[ $name == *ecp5* ]] && wraps=("${ecp5[@]}")
  rm -rf "$dir"; mkdir -p "$dir"
  if ! iverilog -g2012 -o "$dir/sim.vvp" -s tb_tracker "${rtl[@]}" "${wraps[@]}" "$tb" >"$dir/build.log" 2>&1; then
    echo "FAIL  $name: iverilog build failed, see $dir/build.log"; runs_failed=$((runs_failed + 1)); return
  fi
  timeout 7200 vvp -n "$dir/sim.vvp" "$@" >"$dir/sim.log" 2>&1 || true
  judge "$name" "$dir/sim.log" pass
}

# planted faults, each in a copy of the bank that the testbench must reject
plant() {
  local name=$1 from=$2 to=$3 copy=$out/$1.sv
  mkdir -p "$out"
  python3 - "$from" "$to" "$copy" <<'EOF'
import sys
src = open("rtl/core/rrs_tracker_bank.sv").read()
if src.count(sys.argv[1]) != 1:
    sys.exit("planted fault does not match exactly one line: " + sys.argv[1])
open(sys.argv[3], "w").write(src.replace(sys.argv[1], sys.argv[2]))
EOF
  echo "$copy"
}

bank=rtl/core/rrs_tracker_bank.sv
verilator_run verilator-behav pass "$bank"
if [ "$mode" != quick ]; then
  verilator_run verilator-ecp5 pass "$bank"
  icarus_run icarus-behav +rate_packets=256 +episodes=60
  icarus_run icarus-ecp5 +rate_packets=256 +episodes=30

  # the valid bits are never cleared, so old passes alias
  m1=$(plant mutant-valid "    cs_valid = cs_valid & ~cs_clear;" "    cs_valid = cs_valid;")
  verilator_run mutant-valid fail "$m1" +episodes=300
  # the state forward is lost, so back-to-back packets of one qp see stale state
  m2=$(plant mutant-forward "      p2_fwd_state  <= c_valid && c_job.qp == p1_job.qp;" "      p2_fwd_state  <= 1'b0;")
  verilator_run mutant-forward fail "$m2" +episodes=300
  # a loss run is not cut at the hole timer mark
  m3=$(plant mutant-mark "        if (bs_limit < bs_e) begin" "        if (1'b0) begin")
  verilator_run mutant-mark fail "$m3" +episodes=300
  # a search that passes the packet's own bit is not taken as a duplicate
  m4=$(plant mutant-dup "    bs_dup    = b_job.kind == JOB_PKT && !b_isb && bs_first != {1'b0, b_job.pos};" "    bs_dup    = 1'b0;")
  verilator_run mutant-dup fail "$m4" +episodes=300
  # a packet of the qp under a loss walk is issued in the middle of the walk
  m5=$(plant mutant-hold "    pick_ready = pick_valid && !(walk_active && store_head.qp[7:2] == walk_qp);" "    pick_ready = pick_valid;")
  verilator_run mutant-hold fail "$m5" +episodes=300
fi

echo "$runs_passed passed, $runs_failed failed"
[ "$runs_failed" = 0 ]
