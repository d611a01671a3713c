#!/usr/bin/env bash
# usage: tests/unit/xcache/run.sh [quick]
# quick runs the behavioral build once, without the planted faults
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${RRS_OUT:-$root/build/xcache/unit}
mkdir -p "$out"
mode=${1:-full}

for tool in verilator python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

rtl=(rtl/core/rrs_pkg.sv rtl/core/rrs_xcache_pkg.sv rtl/lib/rrs_fifo_sync.sv
     rtl/core/rrs_xcache_ram.sv rtl/core/rrs_xcache_nodes.sv rtl/core/rrs_xcache.sv)
behav=(rtl/wrap/behav/rrs_sram_1r1w.sv)
ecp5=(rtl/wrap/ecp5/rrs_sram_1r1w.sv rtl/wrap/ecp5/rrs_ecp5_ebr.sv tests/tb/ecp5_sim/DP16KD.sv)
tb=tests/unit/xcache/tb_xcache.sv
ram_tb=tests/unit/xcache/tb_xcache_ram.sv

for f in "${rtl[@]}" "${behav[@]}" "${ecp5[@]}" "$tb" "$ram_tb"; do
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

# build NAME TOP WRAPPERS FILE_TO_REPLACE REPLACEMENT; leaves the binary in
# $out/NAME/obj
build() {
  local name=$1 top=$2 wraps=$3 target=$4 replacement=$5
  local dir=$out/$name files=()
  rm -rf "$dir"; mkdir -p "$dir"
  for f in "${rtl[@]}"; do
    if [ "$f" = "$target" ]; then files+=("$replacement"); else files+=("$f"); fi
  done
  if [ "$wraps" = ecp5 ]; then files+=("${ecp5[@]}"); else files+=("${behav[@]}"); fi
  if [ "$top" = tb_xcache ]; then files+=("$tb"); else files+=("$ram_tb"); fi
  verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$dir/obj" -CFLAGS -O2 "${files[@]}" >"$dir/build.log" 2>&1
}

# run NAME TOP EXPECT WRAPPERS FILE_TO_REPLACE REPLACEMENT [plusargs]
run() {
  local name=$1 top=$2 expect=$3 wraps=$4 target=$5 replacement=$6; shift 6
  if [ "$target" != none ] && [ ! -e "$replacement" ]; then
    echo "FAIL  $name: the planted fault does not apply"; runs_failed=$((runs_failed + 1)); return
  fi
  if ! build "$name" "$top" "$wraps" "$target" "$replacement"; then
    echo "FAIL  $name: verilator build failed, see $out/$name/build.log"; runs_failed=$((runs_failed + 1)); return
  fi
  timeout 1800 "$out/$name/obj/V$top" "$@" >"$out/$name/sim.log" 2>&1 || true
  judge "$name" "$out/$name/sim.log" "$expect"
}

# planted faults, each in a copy of one file that the testbenches must reject;
# a copy left by an earlier run is removed first, so that a fault that no
# longer matches its line cannot run from it
plant() {
  local name=$1 file=$2 from=$3 to=$4 copy=$out/$1.sv
  rm -f "$copy"
  python3 - "$file" "$from" "$to" "$copy" <<'EOF' >&2 || return 0
import sys
src = open(sys.argv[1]).read()
if src.count(sys.argv[2]) != 1:
    sys.exit("planted fault does not match exactly one line: " + sys.argv[2])
open(sys.argv[4], "w").write(src.replace(sys.argv[2], sys.argv[3]))
EOF
  echo "$copy"
}

top=rtl/core/rrs_xcache.sv
nodes=rtl/core/rrs_xcache_nodes.sv
ram=rtl/core/rrs_xcache_ram.sv
pkg=rtl/core/rrs_xcache_pkg.sv

run behav tb_xcache pass behav none none +verilator+seed+1
run secded tb_xcache_ram pass behav none none +verilator+seed+1
if [ "$mode" != quick ]; then
  timeout 1800 "$out/behav/obj/Vtb_xcache" +verilator+seed+2 +rate_jobs=6000 >"$out/behav/sim-seed2.log" 2>&1 || true
  judge behav-seed2 "$out/behav/sim-seed2.log" pass
  run ecp5 tb_xcache pass ecp5 none none +verilator+seed+3

  # pending and prefetched ways become replaceable
  m=$(plant victim "$top" "      if (ways[i].state == WAY_VALID) begin" "      if (ways[i].state != WAY_INVALID) begin")
  run mutant-victim tb_xcache fail behav "$top" "$m"
  # the second page of a crossing segment takes the first page's translation
  m=$(plant second-page "$nodes" "crossing ? ppn1 : 15'd0" "crossing ? ppn0 : 15'd0")
  run mutant-second-page tb_xcache fail behav "$nodes" "$m"
  # the sweep never finds an expired list head
  m=$(plant sweep "$top" "l.head != NIL && head_expired(cutoff, l.head_t0)" "l.head != NIL && 1'b0")
  run mutant-sweep tb_xcache fail behav "$top" "$m"
  # a scan that missed appended nodes unlinks the whole list anyway
  m=$(plant rescan "$top" "if (held_unlink.all && list.tail != held_unlink.last) begin" "if (1'b0) begin")
  run mutant-rescan tb_xcache fail behav "$top" "$m"
  # packet stamps as narrow as list-head stamps misjudge a late bypass response
  m=$(plant stamp "$pkg" "localparam int RECORD_STAMP_BITS = 13;" "localparam int RECORD_STAMP_BITS = 8;")
  run mutant-stamp tb_xcache fail behav "$pkg" "$m"
  # both bypass requests of a crossing packet carry page 0
  m=$(plant bypass-page "$top" "{1'b1, sc.page, work.pkt}" "{1'b1, 1'b0, work.pkt}")
  run mutant-bypass-page tb_xcache fail behav "$top" "$m"
  # a fill that faults leaves no fault in its way
  m=$(plant kept-fault "$top" "result_t'{fault: sc.fault, ppn: sc.ppn}" "result_t'{fault: 1'b0, ppn: sc.ppn}")
  run mutant-kept-fault tb_xcache fail behav "$top" "$m"
  # the set memory keeps its ways through a reset
  m=$(plant clear "$top" "(sc.valid && reads_set(sc) && c_write) || clearing;" "(sc.valid && reads_set(sc) && c_write);")
  run mutant-clear tb_xcache fail behav "$top" "$m"
  # a set emptied by a double error hands out its ways at once
  m=$(plant error-hold "$top" "&& !u_double && !u_held;" ";")
  run mutant-error-hold tb_xcache fail behav "$top" "$m"
  # an op two cycles behind another on its set reads the stale memory word
  m=$(plant forward "$top" "word        = s3.forward ? w_word : set_rdata;" "word        = set_rdata;")
  run mutant-forward tb_xcache fail behav "$top" "$m"
  # an op that forwards from a write carrying an injected error misses it
  m=$(plant forward-error "$top" "word_double = s3.forward ? w_valid && (inject_double || inject_double_armed) : set_double;" "word_double = s3.forward ? 1'b0 : set_double;")
  run mutant-forward-error tb_xcache fail behav "$top" "$m"
  # packets on ways lost to a double error are never discarded
  m=$(plant orphans "$nodes" "if (orphan_lost != 0 && !orphan_hold) begin" "if (1'b0) begin")
  run mutant-orphans tb_xcache fail behav "$nodes" "$m"
  # a packet with a bypass page still out is discarded with its lost page
  m=$(plant orphan-bypass "$nodes" "orphan_lost = record_rdata.need & ~record_rdata.bypass;" "orphan_lost = record_rdata.need;")
  run mutant-orphan-bypass tb_xcache fail behav "$nodes" "$m"
  # a packet that leaves keeps its need bits, which the orphan pass reads
  m=$(plant record-clear "$nodes" "        record_we    = 1'b1;
        record_waddr = node[9:0];
        record_wdata = visit_record;
        if (!visit_done) begin" "        if (!visit_done) begin
          record_we    = 1'b1;
          record_waddr = node[9:0];
          record_wdata = visit_record;")
  run mutant-record-clear tb_xcache fail behav "$nodes" "$m"
  # prefetches of pages already in the cache each take a lookup
  m=$(plant prefetch-known "$top" "if (recent_valid[i] && recent_key[i] == {pf_pd, pf_vpn})" "if (1'b0)")
  run mutant-prefetch-known tb_xcache fail behav "$top" "$m"
  # an evicted page is still taken as known to prefetches
  m=$(plant prefetch-evicted "$top" "assign recent_evict = c_replaced && ways_in[c_index].state == WAY_VALID;" "assign recent_evict = 1'b0;")
  run mutant-prefetch-evicted tb_xcache fail behav "$top" "$m"
  # a prefetch into a set with no replaceable way takes no table entry
  m=$(plant entry-take "$top" "!allocate && !(&entry_valid);" "!allocate && 1'b0;")
  run mutant-entry-take tb_xcache fail behav "$top" "$m"
  # a packet on the page of a table entry sends its own request
  m=$(plant entry-wait "$top" "end else if (u_entry) begin" "end else if (1'b0) begin")
  run mutant-entry-wait tb_xcache fail behav "$top" "$m"
  # the answer of an entry never takes a way
  m=$(plant entry-fill "$top" "if (entry_valid[entry_index] && !u_hit && replaceable) begin" "if (entry_valid[entry_index] && 1'b0) begin")
  run mutant-entry-fill tb_xcache fail behav "$top" "$m"
  # the answer of an entry takes a way that is not replaceable
  m=$(plant entry-fill-any "$top" "if (entry_valid[entry_index] && !u_hit && replaceable) begin" "if (entry_valid[entry_index] && !u_hit) begin")
  run mutant-entry-fill-any tb_xcache fail behav "$top" "$m"
  # a prefetch that takes neither a way nor an entry is dropped without a report
  m=$(plant prefetch-lost "$top" "assign pf_lost_valid = sc.valid &&" "assign pf_lost_valid = 1'b0 &&")
  run mutant-prefetch-lost tb_xcache fail behav "$top" "$m"
  # the decoder corrects on half of the syndrome only
  m=$(plant decoder "$ram" "(parity && low_match[p[LOW-1:0]] && high_match[p[CHECK-1:LOW]])" "(parity && low_match[p[LOW-1:0]])")
  run mutant-decoder tb_xcache_ram fail behav "$ram" "$m"
fi

echo "$runs_passed passed, $runs_failed failed"
[ "$runs_failed" = 0 ]
