#!/usr/bin/env bash
# usage: tests/unit/proto/run.sh [quick]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${RRS_OUT:-$root/build/proto/unit}
mkdir -p "$out"
mode=${1:-full}

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

lib=(rtl/lib/rrs_sync2.sv rtl/lib/rrs_fifo_sync.sv rtl/lib/rrs_fifo_async.sv)
behav=(rtl/wrap/behav/rrs_sram_1r1w.sv)
ecp5=(rtl/wrap/ecp5/rrs_sram_1r1w.sv rtl/wrap/ecp5/rrs_ecp5_ebr.sv tests/tb/ecp5_sim/DP16KD.sv)
models=(tests/tb/models/usb_fifo_model.sv tests/unit/proto/sdram_client_model.sv
        tests/tb/cells/BB.sv tests/tb/cells/OFS1P3BX.sv tests/tb/cells/OFS1P3DX.sv)

for f in "${lib[@]}" "${behav[@]}" "${ecp5[@]}" "${models[@]}" \
         rtl/fpga/rrs_usb_bridge.sv rtl/fpga/rrs_regbus.sv rtl/fpga/rrs_host_emu.sv rtl/fpga/rrs_trace.sv \
         tests/unit/proto/tb_usb.sv tests/unit/proto/tb_host_emu.sv tests/unit/proto/tb_trace.sv \
         tests/unit/proto/tb_proto.sv; do
  [ -e "$f" ] || { echo "missing file: $f"; echo "0 passed, 1 failed"; exit 1; }
done

runs_passed=0
runs_failed=0

# a run passes only on a final "N passed, 0 failed" line with N above zero; a
# planted fault is caught when its run, once built, ends any other way
judge() {
  local name=$1 log=$2 expect=$3 last ok=0
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  if [[ $last =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then ok=1; fi
  if [ "$expect" = pass ] && [ $ok = 1 ]; then
    echo "pass  $name: $last"; runs_passed=$((runs_passed + 1))
  elif [ "$expect" = fail ] && [ $ok = 0 ] && [ -s "$log" ]; then
    echo "pass  $name caught the planted fault: ${last:-$(grep -m 1 -E '%Error|FAIL' "$log")}"
    runs_passed=$((runs_passed + 1))
  else
    echo "FAIL  $name: ${last:-no result line}, see $log"; runs_failed=$((runs_failed + 1))
    grep -m 5 '^FAIL' "$log" | sed 's/^/        /'
  fi
}

# run NAME EXPECT TOP WRAP FILES... [-- PLUSARGS...]
run() {
  local name=$1 expect=$2 top=$3 wrap=$4; shift 4
  local files=() args=() dir=$out/$name wraps=("${behav[@]}")
  [ "$wrap" = ecp5 ] && wraps=("${ecp5[@]}")
  while [ $# -gt 0 ] && [ "$1" != -- ]; do files+=("$1"); shift; done
  [ $# -gt 0 ] && shift
  args=("$@")
  rm -rf "$dir"; mkdir -p "$dir"
  if ! verilator --binary --timing -O2 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -Mdir "$dir/obj" -CFLAGS -O1 "${lib[@]}" "${wraps[@]}" "${models[@]}" "${files[@]}" \
       >"$dir/build.log" 2>&1; then
    echo "FAIL  $name: verilator build failed, see $dir/build.log"; runs_failed=$((runs_failed + 1)); return
  fi
  timeout 3600 "$dir/obj/V$top" "${args[@]}" >"$dir/sim.log" 2>&1
  judge "$name" "$dir/sim.log" "$expect"
}

# a copy of one source with one line changed
plant() {
  local name=$1 file=$2 from=$3 to=$4 copy=$out/$1.sv
  python3 - "$file" "$from" "$to" "$copy" <<'PY'
import sys
src = open(sys.argv[1]).read()
if src.count(sys.argv[2]) != 1:
    sys.exit("planted fault does not match exactly one place: " + sys.argv[2])
open(sys.argv[4], "w").write(src.replace(sys.argv[2], sys.argv[3]))
PY
  echo "$copy"
}

bridge=rtl/fpga/rrs_usb_bridge.sv
regbus=rtl/fpga/rrs_regbus.sv
emu=rtl/fpga/rrs_host_emu.sv
trace=rtl/fpga/rrs_trace.sv

run usb pass tb_usb behav "$bridge" "$regbus" tests/unit/proto/tb_usb.sv
run host_emu pass tb_host_emu behav "$emu" tests/unit/proto/tb_host_emu.sv
run trace pass tb_trace behav "$trace" tests/unit/proto/tb_trace.sv
run proto pass tb_proto behav "$bridge" "$regbus" "$emu" "$trace" tests/unit/proto/tb_proto.sv

if [ "$mode" != quick ]; then
  run host_emu_ecp5 pass tb_host_emu ecp5 "$emu" tests/unit/proto/tb_host_emu.sv
  run trace_ecp5 pass tb_trace ecp5 "$trace" tests/unit/proto/tb_trace.sv

  # planted faults, each in a copy that its testbench must reject
  m=$(plant mutant-early "$emu" "  assign x_due = stamp_due(x_hold_head[X_HOLD_BITS-1 -: 14], now_us[7:0], now_sub);" "  assign x_due = 1'b1;")
  run mutant-early fail tb_host_emu behav "$m" tests/unit/proto/tb_host_emu.sv
  m=$(plant mutant-lead "$emu" "    else if (desc_q < 15'(LEAD_US) || xlat_q < 15'(LEAD_US))" "    else if (1'b0)")
  run mutant-lead fail tb_host_emu behav "$m" tests/unit/proto/tb_host_emu.sv
  m=$(plant mutant-directory "$emu" "      if (issue == I_PC_WRITE || dropping) begin" "      if (dropping) begin")
  run mutant-directory fail tb_host_emu behav "$m" tests/unit/proto/tb_host_emu.sv
  m=$(plant mutant-extra "$emu" "  assign extra_q = fe_xlat ? half[33:23] : half[16:6];" "  assign extra_q = '0;")
  run mutant-extra fail tb_host_emu behav "$m" tests/unit/proto/tb_host_emu.sv
  m=$(plant mutant-large "$emu" "      view.fault = word[20:12] != 9'd0 || word[31:27] != 5'd0;" "      view.fault = word[31:27] != 5'd0;")
  run mutant-large fail tb_host_emu behav "$m" tests/unit/proto/tb_host_emu.sv
  m=$(plant mutant-swallow "$emu" "        swallow <= unacked - 9'(pass);" "        swallow <= '0;")
  run mutant-swallow fail tb_host_emu behav "$m" tests/unit/proto/tb_host_emu.sv
  m=$(plant mutant-cascade "$emu" "          op_bucket <= {1'b0, p_rdata[13:6]};" "          op_bucket <= {1'b0, p_rdata[14:7]};")
  run mutant-cascade fail tb_host_emu behav "$m" tests/unit/proto/tb_host_emu.sv
  m=$(plant mutant-top "$regbus" "  assign host_bad    = host_addr[2:0] != 3'd0 || host_end > 34'h8000000;" "  assign host_bad    = host_addr[2:0] != 3'd0 || host_end >= 34'h8000000;")
  run mutant-top fail tb_usb behav "$bridge" "$m" tests/unit/proto/tb_usb.sv
  m=$(plant mutant-enable "$bridge" "          state_next = S_ENABLE;" "          state_next = S_ENABLE; rd_n_next  = 1'b0;")
  run mutant-enable fail tb_usb behav "$m" "$regbus" tests/unit/proto/tb_usb.sv
  m=$(plant mutant-tokens "$trace" "  assign stream_take = stream_event && !tx_hold && tokens != 0 && stream_count < stream_room &&" "  assign stream_take = stream_event && !tx_hold && tokens > 1 && stream_count < stream_room &&")
  run mutant-tokens fail tb_trace behav "$m" tests/unit/proto/tb_trace.sv
  m=$(plant mutant-gap "$trace" "      record[9]     = skipped != 0;" "      record[9]     = 1'b0;")
  run mutant-gap fail tb_trace behav "$m" tests/unit/proto/tb_trace.sv
  m=$(plant mutant-start "$trace" "  assign window_start = triggered ? trigger_addr - window_total[AW-1:0] + 1'b1" "  assign window_start = triggered ? trigger_addr - window_total[AW-1:0]")
  run mutant-start fail tb_trace behav "$m" tests/unit/proto/tb_trace.sv
fi

echo "$runs_passed passed, $runs_failed failed"
[ "$runs_failed" = 0 ]
