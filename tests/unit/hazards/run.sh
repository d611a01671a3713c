#!/usr/bin/env bash
# usage: tests/unit/hazards/run.sh [quick]
# quick runs the behavioral builds only, without the ECP5 builds and the planted faults
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${RRS_OUT:-$root/build/hazards/unit}
mkdir -p "$out"
mode=${1:-full}

for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

here=tests/unit/hazards
xcache=(rtl/core/rrs_pkg.sv rtl/core/rrs_xcache_pkg.sv rtl/lib/rrs_fifo_sync.sv
        rtl/core/rrs_xcache_ram.sv rtl/core/rrs_xcache_nodes.sv rtl/core/rrs_xcache.sv)
msgunit=(rtl/core/rrs_pkg.sv rtl/core/rrs_msgunit_pkg.sv rtl/lib/rrs_secded_enc.sv rtl/lib/rrs_secded_dec.sv
         rtl/lib/rrs_ecc_ram.sv rtl/lib/rrs_fifo_sync.sv rtl/core/rrs_msgunit_pick.sv
         rtl/core/rrs_msgunit_wait.sv rtl/core/rrs_msgunit.sv)
behav=(rtl/wrap/behav/rrs_sram_1r1w.sv)
ecp5=(rtl/wrap/ecp5/rrs_sram_1r1w.sv rtl/wrap/ecp5/rrs_ecp5_ebr.sv tests/tb/ecp5_sim/DP16KD.sv)

for f in "${xcache[@]}" "${msgunit[@]}" "${behav[@]}" "${ecp5[@]}" $here/sram_watch.sv \
         $here/tb_xcache_hazards.sv $here/tb_msgunit_hazards.sv; do
  [ -e "$f" ] || { echo "missing file: $f"; echo "0 passed, 1 failed"; exit 1; }
done

runs_passed=0
runs_failed=0

# judge NAME LOG pass: the run ends "N passed, 0 failed" with N above zero and
# reports no simulation error
# judge NAME LOG fail TEST...: the run ends with a result line, not by its
# time-out, and every test named reports FAIL
judge() {
  local name=$1 log=$2 expect=$3 last missed=""
  shift 3
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  grep -E '^(pass|FAIL) ' "$log" | sed "s/^/  [$name] /" || true
  if [ "$expect" = pass ]; then
    if [[ $last =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ] \
       && ! grep -q '%Error' "$log"; then
      echo "pass  $name: $last"; runs_passed=$((runs_passed + 1))
    else
      echo "FAIL  $name: ${last:-no result line}, see $log"; runs_failed=$((runs_failed + 1))
    fi
    return
  fi
  for test in "$@"; do
    grep -qF "FAIL $test (" "$log" || missed="$missed; $test"
  done
  if grep -q '^time-out' "$log"; then
    echo "FAIL  $name: the run timed out, see $log"; runs_failed=$((runs_failed + 1))
  elif [ -n "$last" ] && [ -z "$missed" ]; then
    echo "pass  $name caught by every test named: $last"; runs_passed=$((runs_passed + 1))
  else
    echo "FAIL  $name: ${last:-no result line}, not caught by${missed#;}, see $log"
    runs_failed=$((runs_failed + 1))
  fi
}

# run NAME TOP WRAPPERS EXPECT SOURCES... -- TESTS...
run() {
  local name=$1 top=$2 wraps=$3 expect=$4 dir=$out/$1 sources=() tests=()
  shift 4
  while [ $# -gt 0 ] && [ "$1" != -- ]; do sources+=("$1"); shift; done
  [ $# -gt 0 ] && shift
  tests=("$@")
  if [ "$wraps" = ecp5 ]; then sources+=("${ecp5[@]}"); else sources+=("${behav[@]}"); fi
  rm -rf "$dir"; mkdir -p "$dir"
  if ! verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -Mdir "$dir/obj" -CFLAGS -O2 "${sources[@]}" $here/sram_watch.sv $here/$top.sv \
       >"$dir/build.log" 2>&1; then
    echo "FAIL  $name: verilator build failed, see $dir/build.log"; runs_failed=$((runs_failed + 1)); return
  fi
  timeout 1800 "$dir/obj/V$top" +verilator+error+limit+1000000 ${plusargs:-} >"$dir/sim.log" 2>&1 || true
  judge "$name" "$dir/sim.log" "$expect" "${tests[@]}"
}

# plant COPY FILE FROM TO [FROM TO]...: COPY is FILE with each FROM, which
# must occur exactly once, replaced by its TO
plant() {
  python3 - "$@" <<'EOF' || return 1
import sys
copy, source, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for old, new in zip(pairs[::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit("planted fault does not match exactly once: " + old)
    text = text.replace(old, new)
open(copy, "w").write(text)
EOF
}

# planted NAME FILE TOP UNIT FROM TO [FROM TO]... -- TESTS...: runs TOP on the
# files of UNIT with FILE planted, and expects every test named to fail
planted() {
  local name=$1 file=$2 top=$3 copy=$out/plant-$1.sv files=() pairs=()
  local -n unit=$4
  shift 4
  while [ "$1" != -- ]; do pairs+=("$1"); shift; done
  shift
  if ! plant "$copy" "$file" "${pairs[@]}"; then
    echo "FAIL  plant-$name: the fault no longer matches $file"; runs_failed=$((runs_failed + 1)); return
  fi
  for f in "${unit[@]}"; do
    if [ "$f" = "$file" ]; then files+=("$copy"); else files+=("$f"); fi
  done
  run "plant-$name" "$top" behav fail "${files[@]}" -- "$@"
}

run xcache-behav tb_xcache_hazards behav pass "${xcache[@]}"
plusargs=+sweep_ahead run xcache-ahead-behav tb_xcache_hazards behav pass "${xcache[@]}"
run msgunit-behav tb_msgunit_hazards behav pass "${msgunit[@]}"

if [ "$mode" != quick ]; then
  run xcache-ecp5 tb_xcache_hazards ecp5 pass "${xcache[@]}"
  run msgunit-ecp5 tb_msgunit_hazards ecp5 pass "${msgunit[@]}"

  top=rtl/core/rrs_xcache.sv

  # a fill may start while a lookup of its set is between read and write
  planted fill-interlock $top tb_xcache_hazards xcache \
    "assign fill_set_free   = set_open(s1, s2, s3, sc, w_valid, w_set, rsp_tag[9:2])" \
    "assign fill_set_free   = !(w_valid && w_set == rsp_tag[9:2])" \
    -- "fill before park, way pending for a packet" "fill before park, way pending for a prefetch" \
       "fill before park, second page of a crossing packet"

  # a set may be read in the cycle its word is written
  planted write-interlock $top tb_xcache_hazards xcache \
    "in_flight(d, set) || (wv && ws == set)));" "in_flight(d, set)));" \
    -- "fill meets lookup, same page" "fill meets lookup, other page of the set"

  # a lookup or prefetch may read its set while an allocation there is in
  # flight. A job behind a crossing job reads two cycles behind the second
  # page at the earliest, where it takes the forwarded word, so the crossing
  # case cannot show this fault
  planted lookup-interlock $top tb_xcache_hazards xcache \
    "assign job_sets_free   = set_open(s1, s2, s3, sc, w_valid, w_set, job.vpn0[7:0])
                        && (!job.crossing || next_open(s1, s2, s3, sc, job.vpn1[7:0]));" \
    "assign job_sets_free   = !(w_valid && w_set == job.vpn0[7:0]) && !(job.crossing && w_valid && w_set == job.vpn1[7:0]);" \
    "assign pf_set_free     = set_open(s1, s2, s3, sc, w_valid, w_set, pf_vpn[7:0]);" \
    "assign pf_set_free     = !(w_valid && w_set == pf_vpn[7:0]);" \
    -- "double miss, two jobs" "double miss, prefetch and job"

  top=rtl/core/rrs_msgunit.sv
  direct="fill before park, descriptor in a slot of its qp"
  first="fill before park, first descriptor of a pool block, spaced beats"
  last="fill before park, last descriptor of a pool block"

  # no forwarding of a slot written in execute to the operation in S
  planted forward-execute $top tb_msgunit_hazards msgunit \
    "      x_d_sel1 <= x_valid && x_dacc && x_daddr == s_daddr;" "      x_d_sel1 <= 1'b0;" \
    "      x_p_sel1 <= x_valid && x_pacc && x_paddr == s_paddr;" "      x_p_sel1 <= 1'b0;" \
    -- "$direct" "$first"

  # no forwarding of a slot written in the cycle of the read
  planted forward-written $top tb_msgunit_hazards msgunit \
    "      x_d_sel2 <= h1_d_we && h1_d_addr == s_daddr;" "      x_d_sel2 <= 1'b0;" \
    "      x_p_sel2 <= h1_p_we && h1_p_addr == s_paddr;" "      x_p_sel2 <= 1'b0;" \
    -- "$direct" "$first" "$last"

  # no forwarding of a slot written in the cycle before the read, whose
  # write reaches the memory only in the cycle of the read
  planted forward-memory $top tb_msgunit_hazards msgunit \
    "      x_d_sel3 <= h2_d_we && h2_d_addr == s_daddr;" "      x_d_sel3 <= 1'b0;" \
    "      x_p_sel3 <= h2_p_we && h2_p_addr == s_paddr;" "      x_p_sel3 <= 1'b0;" \
    -- "$direct" "$first" "$last"

  # a slot is read in the cycle it is written
  planted read-skip $top tb_msgunit_hazards msgunit \
    "assign d_re    = i_dacc && !(h1_d_we && h1_d_addr == i_daddr);" "assign d_re    = i_dacc;" \
    "assign p_re    = i_pacc && !(h1_p_we && h1_p_addr[2:0] == i_entry && i_pblock_same);" "assign p_re    = i_pacc;" \
    -- "$direct" "$last" "no read of a memory word in the cycle it is written, whole run"
fi

echo "$runs_passed passed, $runs_failed failed"
[ "$runs_failed" = 0 ]
