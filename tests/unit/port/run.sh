#!/usr/bin/env bash
# usage: tests/unit/port/run.sh [OUTDIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=$(realpath -m "${1:-build/port/unit}")
mkdir -p "$out"

for tool in verilator iverilog vvp realpath; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

# 5.032 stops with an internal error on the loopback testbench, so older
# releases are refused rather than reported as test failures
version=$(verilator --version | awk '{print $2}')
if [ "$(printf '%s\n' 5.046 "$version" | sort -V | head -n 1)" != 5.046 ]; then
  echo "verilator $version is older than 5.046"
  echo "0 passed, 1 failed"
  exit 1
fi

here=tests/unit/port
core=(rtl/core/rrs_pkg.sv)
lib=(rtl/lib/rrs_sync2.sv rtl/lib/rrs_fifo_async.sv)
bridges=(rtl/fpga/rrs_speed_bridge_rx.sv rtl/fpga/rrs_speed_bridge_tx.sv)
macs=(rtl/fpga/rrs_mac_crc.sv rtl/fpga/rrs_mac_rx.sv rtl/fpga/rrs_mac_tx.sv
      rtl/fpga/rrs_rgmii_rx.sv rtl/fpga/rrs_rgmii_tx.sv)
ddr=(tests/tb/ecp5_sim/DELAYG.sv tests/tb/ecp5_sim/IDDRX1F.sv tests/tb/ecp5_sim/ODDRX1F.sv)
pads=(tests/tb/cells/BB.sv tests/tb/cells/OFS1P3DX.sv tests/tb/cells/OFS1P3BX.sv tests/tb/cells/IFS1P3DX.sv)

wrappers() {
  if [ "$1" = ecp5 ]; then
    echo rtl/wrap/ecp5/*.sv tests/tb/ecp5_sim/DP16KD.sv
  else
    echo rtl/wrap/behav/rrs_sram_1r1w.sv
  fi
}

sources() {
  case $1 in
    tb_port_rx)      echo "${core[@]}" rtl/core/rrs_port_rx.sv ;;
    tb_ack_tx)       echo "${core[@]}" $(wrappers "$2") rtl/lib/rrs_arbiter_rr.sv rtl/core/rrs_ack_tx.sv ;;
    tb_speed_bridge) echo "${lib[@]}" $(wrappers "$2") "${bridges[@]}" ;;
    tb_mac_loop)     echo "${lib[@]}" $(wrappers "$2") "${ddr[@]}" "${macs[@]}" "${bridges[@]}" ;;
    tb_xcheck)       echo "${core[@]}" $(wrappers "$2") "${lib[@]}" rtl/lib/rrs_arbiter_rr.sv rtl/core/rrs_port_rx.sv \
                       rtl/core/rrs_ack_tx.sv "${macs[@]}" "${bridges[@]}" ;;
    tb_port_status)  echo rtl/lib/rrs_sync2.sv rtl/fpga/rrs_port_status.sv ;;
    tb_mdio)         echo "${pads[@]}" rtl/fpga/rrs_mdio.sv ;;
  esac
}

# build and run one testbench; prints its summary line, or a failure line
# when it does not build, crashes, times out or prints no summary
simulate() {
  local work=$1 top=$2 build=$3 param=$4 swap=${5:-} original=${6:-}
  local files
  mkdir -p "$work"
  files=$(sources "$top" "$build")
  [ -n "$swap" ] && files=${files//$original/$swap}
  if [[ $top =~ ^tb_(xcheck|port_status|mdio)$ ]]; then
    simulate_icarus "$work" "$top" "$files"
    return
  fi
  if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
         -Wno-MULTIDRIVEN --top-module "$top" $param -Mdir "$work/obj" -o sim \
         $files "$here/$top.sv" >"$work/build.log" 2>&1; then
    echo "build failed, see $work/build.log"
    return
  fi
  timeout 900 "$work/obj/sim" >"$work/run.log" 2>&1
  local code=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1)
  if [ $code -ne 0 ] || [ -z "$summary" ]; then
    echo "run ended with code $code and no summary, see $work/run.log"
  else
    echo "$summary"
  fi
}

# the four-state run uses Icarus
simulate_icarus() {
  local work=$1 top=$2 files=$3
  if ! iverilog -g2012 -o "$work/sim.vvp" -s "$top" $files "$here/$top.sv" >"$work/build.log" 2>&1; then
    echo "build failed, see $work/build.log"
    return
  fi
  timeout 900 vvp -n "$work/sim.vvp" >"$work/run.log" 2>&1
  local code=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1)
  if [ $code -ne 0 ] || [ -z "$summary" ]; then
    echo "run ended with code $code and no summary, see $work/run.log"
  else
    echo "$summary"
  fi
}

passed=0
failed=0

# testbench, build, parameters
runs=(
  "tb_port_rx behav -"
  "tb_ack_tx behav -GACK_DEPTH=256"
  "tb_ack_tx behav -GACK_DEPTH=32"
  "tb_ack_tx behav -GACK_DEPTH=4"
  "tb_ack_tx ecp5 -GACK_DEPTH=256"
  "tb_speed_bridge behav -"
  "tb_speed_bridge ecp5 -"
  "tb_mac_loop behav -GPPM=100"
  "tb_mac_loop ecp5 -GPPM=-100"
  "tb_xcheck behav -"
  "tb_port_status behav -"
  "tb_mdio behav -"
)

for entry in "${runs[@]}"; do
  read -r top build param <<<"$entry"
  [ "$param" = - ] && param=
  name="$top.$build${param:+.${param#-G}}"
  (simulate "$out/$name" "$top" "$build" "$param" >"$out/$name.result") &
  while [ "$(jobs -r | wc -l)" -ge 3 ]; do sleep 1; done
done
wait

for entry in "${runs[@]}"; do
  read -r top build param <<<"$entry"
  [ "$param" = - ] && param=
  name="$top.$build${param:+.${param#-G}}"
  result=$(cat "$out/$name.result")
  echo "$name: $result"
  if [[ $result =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
    [ "${BASH_REMATCH[1]}" -eq 0 ] && failed=$((failed + 1))
  else
    failed=$((failed + 1))
  fi
done

# planted faults: each must make its testbench fail
faults=(
  "ack-counted-as-header|rtl/core/rrs_port_rx.sv|s/      reason = DROP_ACK_RX;/      reason = DROP_HEADER;/|tb_port_rx"
  "payload-bytes-inverted|rtl/core/rrs_port_rx.sv|s/assembly\[79:48\]  <= body_bytes/assembly[79:48]  <= ~body_bytes/|tb_port_rx"
  "merge-disabled|rtl/core/rrs_ack_tx.sv|s/= next_valid \&\& row.waiting \&\&/= 1'b0 \&\& row.waiting \&\&/|tb_ack_tx"
  "ttl-65|rtl/core/rrs_ack_tx.sv|s/8'd17, 8'd64,/8'd17, 8'd65,/|tb_ack_tx"
  "claimed-slot-merged|rtl/core/rrs_ack_tx.sv|s/row.waiting \&\& !claimed_row;/row.waiting;/|tb_ack_tx"
  "gap-11-bytes|rtl/fpga/rrs_mac_tx.sv|s/step == 4'(GAP - 2)/step == 4'(GAP - 3)/|tb_mac_loop"
  "runt-limit-60|rtl/fpga/rrs_mac_rx.sv|s/MIN_FRAME = 64/MIN_FRAME = 60/|tb_mac_loop"
  "kept-in-core-reset|rtl/fpga/rrs_speed_bridge_rx.sv|s/if (current == KEEP \&\& !core_rst_n)/if (1'b0)/|tb_speed_bridge"
  "room-for-half-the-buffer|rtl/fpga/rrs_speed_bridge_rx.sv|s/!= pointer_t'(DEPTH);/!= pointer_t'(DEPTH \/ 2);/|tb_speed_bridge"
  "start-gate-removed|rtl/fpga/rrs_speed_bridge_tx.sv|s/(settle == '0 \&\& !tx_busy_seen)/1'b1/|tb_speed_bridge"
  "tx-enable-not-reset|rtl/fpga/rrs_mac_tx.sv|/^      tx_en  *<= 1'b0;$/d|tb_xcheck"
  "frame-count-binary|rtl/fpga/rrs_port_status.sv|s/frames_gray_rx <= (frames + 32'd1) ^ ((frames + 32'd1) >> 1)/frames_gray_rx <= frames + 32'd1/|tb_port_status"
  "status-during-carrier-extension|rtl/fpga/rrs_port_status.sv|s/if (!rx_dv \&\& !rx_er)/if (!rx_dv)/|tb_port_status"
  "link-kept-in-port-reset|rtl/fpga/rrs_port_status.sv|s/if (port_down)/if (1'b0)/|tb_port_status"
  "mdio-driven-in-turnaround|rtl/fpga/rrs_mdio.sv|s/TURNAROUND = 46/TURNAROUND = 47/|tb_mdio"
  "mdc-at-clk-over-20|rtl/fpga/rrs_mdio.sv|s/HALF = 11/HALF = 10/|tb_mdio"
  "mdio-sampled-late|rtl/fpga/rrs_mdio.sv|s/phase == 5'(HALF + 1)/phase == 5'(HALF + 2)/|tb_mdio"
)

for entry in "${faults[@]}"; do
  IFS='|' read -r name file expression top <<<"$entry"
  mkdir -p "$out/fault.$name"
  mutant="$out/fault.$name/$(basename "$file")"
  sed "$expression" "$file" >"$mutant"
  if cmp -s "$file" "$mutant"; then
    echo "fault.$name" >"$out/fault.$name.result"
    echo "not planted" >>"$out/fault.$name.result"
    continue
  fi
  (simulate "$out/fault.$name" "$top" behav "" "$mutant" "$file" >"$out/fault.$name.run"
   echo "fault.$name" >"$out/fault.$name.result"
   cat "$out/fault.$name.run" >>"$out/fault.$name.result") &
  while [ "$(jobs -r | wc -l)" -ge 3 ]; do sleep 1; done
done
wait

for entry in "${faults[@]}"; do
  IFS='|' read -r name file expression top <<<"$entry"
  result=$(tail -n 1 "$out/fault.$name.result")
  if [[ $result =~ ^[0-9]+\ passed,\ ([0-9]+)\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
    echo "fault $name: caught ($result)"
    passed=$((passed + 1))
  else
    echo "fault $name: not caught ($result)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
