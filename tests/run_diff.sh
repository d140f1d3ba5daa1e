#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

self_test=0
for arg in "$@"; do
  case $arg in
    REF=* | CAND=* | TB=* | BUILD_DIR=* | DESIGNS=* | FAULT=* | FAULT_TREE=*) export "${arg?}" ;;
    --self-test) self_test=1 ;;
    *) echo "run_diff: unknown argument $arg"; exit 2 ;;
  esac
done

first_dir() {
  for dir in "$@"; do
    if [ -d "$dir" ]; then
      echo "$dir"
      return
    fi
  done
}

first_file() {
  for file in "$@"; do
    if [ -f "$file" ]; then
      echo "$file"
      return
    fi
  done
}

ref=${REF:-$(first_dir build/rtu_lp/ref/rtl build/rtu_region_lock_phase/src/rtl)}
cand=${CAND:-$(first_dir build/rtu_lp/src/rtl build/rtu_region_lock_phase/src/rtl)}
tb=${TB:-$(first_dir build/rtu_lp/src/tb build/rtu_region_lock_phase/src/tb)}
designs=${DESIGNS:-$(first_file designs/rtu_region_lp.json designs/rtu_region_lock_phase.json) $(first_file designs/rtu_tile_lp.json designs/rtu_tile_lock_phase.json)}
build=${BUILD_DIR:-build/diff}
jobs=4

for dir in "$ref" "$cand" "$tb"; do
  if [ -z "$dir" ] || [ ! -d "$dir" ]; then
    echo "DIFF FAIL: a reference, candidate or bench folder is missing (REF=$ref CAND=$cand TB=$tb)"
    exit 1
  fi
done

# SELF-TEST
# The fault goes into a copy of the reference or of the candidate
# (FAULT_TREE=ref or cand), and the comparison of that copy with the
# reference must end in mismatches. A build that fails or a clean result
# fails the test.
if [ $self_test -eq 1 ]; then
  fault=$build/self_test/fault
  rm -rf "$fault" && mkdir -p "$fault"
  patch_file=${FAULT:-tests/cases/diff_fault.patch}
  case ${FAULT_TREE:-ref} in
    ref) faulty=$ref ;;
    cand) faulty=$cand ;;
    *) echo "DIFF SELF-TEST FAIL: FAULT_TREE must be ref or cand, not $FAULT_TREE"; exit 2 ;;
  esac
  cp "$faulty"/*.sv "$fault"/
  if ! patch -d "$fault" -p1 -s --no-backup-if-mismatch < "$patch_file"; then
    echo "DIFF SELF-TEST FAIL: $patch_file does not apply to $faulty"
    exit 1
  fi
  "$root/tests/run_diff.sh" REF="$ref" CAND="$fault" TB="$tb" BUILD_DIR="$build/self_test" DESIGNS="$designs" | tee "$build/self_test/diff.out"
  summary=$(grep -E '^DIFF [0-9]+ runs, [0-9]+ cycles compared, [0-9]+ mismatches' "$build/self_test/diff.out")
  found=$(echo "$summary" | sed -E 's/.* ([0-9]+) mismatches.*/\1/')
  if [ -n "$summary" ] && [ "${found:-0}" -gt 0 ]; then
    echo "DIFF SELF-TEST PASS: the faulty copy gave $found mismatches"
    exit 0
  fi
  echo "DIFF SELF-TEST FAIL: the faulty copy was not told apart from the reference"
  exit 1
fi

# MASKS
# Outputs that the interface leaves free where their valid is low, one entry
# each: the output's name, then the section of the interface note that frees
# it. None is listed, so every output is compared in every cycle.
masks=(
)
free_args=()
for entry in "${masks[@]}"; do
  free_args+=("+diff_free=${entry%% *}")
done

# RUNS
# Every bench run of the design files, in their order, each set once
mapfile -t runs < <(python3 - $designs <<'EOF'
import json, sys
seen = []
for name in sys.argv[1:]:
    for line in json.load(open(name))["bench"]["plusargs"]:
        if line not in seen:
            seen.append(line)
print("\n".join(seen))
EOF
)
period=$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' ${designs%% *})
if [ ${#runs[@]} -eq 0 ] || [ -z "$period" ]; then
  echo "DIFF FAIL: no bench runs or no clk period in $designs"
  exit 1
fi

echo "reference $ref"
echo "candidate $cand"
echo "bench $tb, runs from $designs"

# SOURCES
# The reference's modules and package get a prefix, so that both trees fit
# in one simulation. Memory and cell models keep their names and are shared.
rm -rf "$build/ref" "$build/runs"
mkdir -p "$build/ref" "$build/runs"
for file in "$ref"/*.sv; do
  sed -E 's/\brtu_/ref_rtu_/g' "$file" > "$build/ref/ref_$(basename "$file")"
done

# Packages go first in each tree.
ordered() {
  ls "$1"/*_pkg.sv 2>/dev/null
  ls "$1"/*.sv | grep -v '_pkg\.sv$'
}

memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  tests/models/sg13g2_slgcp_1.sv
  $(ordered "$cand")
  $(ordered "$build/ref")
  $(ls "$tb"/*.sv)
  tests/diff_region.sv
)

# BUILD
# The bench's stimulus makes a 19 MB C++ file that took the compiler more
# than 40 minutes at -O1 and one minute at -O0, so the model is compiled
# without optimization. The runs are short enough for that.
start=$SECONDS
rm -rf "$build/obj"
if ! verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module rtu_region_tb \
  --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  --Mdir "$build/obj" -o diff_bench "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "DIFF FAIL: the build failed, see $build/build.log"
  exit 1
fi
echo "built in $((SECONDS - start)) s"

# SIMULATION
vectors=()
if [ -d "$tb/vectors" ]; then
  vectors=("+vectors=$tb/vectors")
fi

run_one() {
  local index=$1
  local log=$build/runs/$index.log
  local begin=$SECONDS
  # shellcheck disable=SC2086
  timeout 900 "$build/obj/diff_bench" +verilator+seed+1 ${runs[$index]} "+period_ns=$period" "${vectors[@]}" \
    "${free_args[@]}" > "$log" 2>&1
  echo "$? $((SECONDS - begin))" > "$log.status"
}

start=$SECONDS
for index in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
  run_one "$index" &
done
wait
echo "ran ${#runs[@]} runs in $((SECONDS - start)) s"

# RESULTS
# A run passes on its bench's pass line and a clean comparison, both
# printed at its end.
failed=0
total_cycles=0
total_mismatches=0
for index in "${!runs[@]}"; do
  log=$build/runs/$index.log
  status=255
  seconds=0
  if [ -f "$log.status" ]; then
    read -r status seconds < "$log.status"
  fi
  result=$(grep -E '^DIFF RESULT' "$log" | tail -1)
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ -n "$result" ]; then
    read -r clk_cycles pclk_cycles mismatches < <(echo "$result" | sed -E 's/DIFF RESULT ([0-9]+) clk cycles, ([0-9]+) pclk cycles, ([0-9]+) mismatches/\1 \2 \3/')
  else
    clk_cycles=0
    pclk_cycles=0
    mismatches=0
  fi
  total_cycles=$((total_cycles + clk_cycles + pclk_cycles))
  total_mismatches=$((total_mismatches + mismatches))
  verdict=PASS
  if [ "$status" -ne 0 ] || [ "$bench" != "BENCH PASS" ] || [ -z "$result" ] || [ "$mismatches" -ne 0 ]; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "$verdict ${runs[$index]}: ${bench:-no bench verdict}, exit $status, ${clk_cycles} clk and ${pclk_cycles} pclk cycles, $mismatches mismatches, $seconds s ($log)"
  if [ "$verdict" = FAIL ]; then
    {
      grep -E '^DIFF OUTPUT' "$log"
      grep -E '^DIFF MISMATCH' "$log" | head -5
      grep -E 'ERROR' "$log" | head -3
    } | sed 's/^/    /'
  fi
done

echo "DIFF ${#runs[@]} runs, $total_cycles cycles compared, $total_mismatches mismatches"
[ $failed -eq 0 ]
