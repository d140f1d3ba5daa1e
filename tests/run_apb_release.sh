#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

release_13=${RELEASE_13:-build/rtu_region_lock_phase/src}
release_30=${RELEASE_30:-build/rtu_lp/src}
build=${BUILD_DIR:-build/apb_release}
seed=${SEED:-1}
jobs=4
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

fail() {
  echo "APB RELEASE FAIL: $*"
  exit 1
}

# SOURCES
for tree in "$release_13" "$release_30"; do
  [ -f "$tree/done" ] && [ -d "$tree/rtl" ] || fail "$tree is missing, run make lock-phase-source low-power-source"
done
for file in "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tests/models/sg13g2_slgcp_1.sv tests/apb_release_tb.sv eco/core_ready/rtl.patch; do
  [ -f "$file" ] || fail "$file is missing"
done

# Each run builds from its own copy, since the source trees are made again
# whenever their inputs change. The faulty RTL is release 1.3's with only
# the core ready mend reversed.
for name in release_13 release_30 unmended; do
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
done
cp -r "$release_13/rtl" "$build/release_13/" || fail "$release_13/rtl could not be copied"
cp -r "$release_30/rtl" "$build/release_30/" || fail "$release_30/rtl could not be copied"
cp -r "$release_13/rtl" "$build/unmended/" || fail "$release_13/rtl could not be copied"
patch -R -p1 -s --no-backup-if-mismatch -d "$build/unmended" < eco/core_ready/rtl.patch \
  || fail "eco/core_ready/rtl.patch does not come out of $release_13/rtl"

# RUNS
# Each run builds the files of its design's list and prints one line. A run
# that cannot build or gives no summary counts as a FAIL.
status=0

simulate() {
  local name=$1 design=$2 want=$3
  local dir=$build/$name
  local names files summary run_status verdict
  names=$(python3 -c 'import json, os, sys; print(" ".join(os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))' "$design") \
    || { echo "$name: FAIL, no file list in $design"; status=1; return; }
  files=""
  for file in $names; do
    [ -f "$dir/rtl/$file" ] || { echo "$name: FAIL, $file is missing from its tree"; status=1; return; }
    files="$files $dir/rtl/$file"
  done

  if ! verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --x-initial unique --x-assign unique --top-module apb_release_tb --Mdir "$dir/obj" -o apb_release \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    tests/models/sg13g2_slgcp_1.sv $files tests/apb_release_tb.sv > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "$name: FAIL, the build failed, see $dir/build.log"
    status=1
    return
  fi

  timeout 60 "$dir/obj/apb_release" +verilator+seed+$seed > "$dir/run.log" 2>&1
  run_status=$?
  summary=$(grep -E '^APB RELEASE (PASS|FAIL)' "$dir/run.log" | tail -1)
  [ -n "$summary" ] || summary="APB RELEASE FAIL: no summary in $dir/run.log (exit $run_status)"
  if [ $run_status -ne 0 ] && [ "${summary#APB RELEASE PASS}" != "$summary" ]; then
    summary="APB RELEASE FAIL: the simulation exited with $run_status after: ${summary#APB RELEASE PASS: }"
  fi

  # The faulty RTL must fail at least on writes that end with pslverr and
  # still change LATENCY.
  if [ "$want" = pass ]; then
    [ "${summary#APB RELEASE PASS}" != "$summary" ] && verdict="as expected" || verdict="NOT AS EXPECTED"
  else
    if echo "$summary" | grep -qE '^APB RELEASE FAIL: .*\(written while refused [1-9]'; then
      verdict="as expected"
    else
      verdict="NOT AS EXPECTED"
    fi
  fi
  [ "$verdict" = "as expected" ] || { grep -E '^ERROR' "$dir/run.log" | head -10; status=1; }
  echo "$name ($want expected, $verdict): $summary"
}

simulate release_13 designs/rtu_region_lock_phase.json pass
simulate release_30 designs/rtu_region_lp.json pass
simulate unmended designs/rtu_region_lock_phase.json fail

# Release 3.0's tree is made from release 1.3's and may lag behind it.
if [ $status -ne 0 ] && [ "$release_30/done" -ot "$release_13/done" ]; then
  echo "note: $release_30 is older than $release_13, run make lock-phase-source low-power-source"
fi
if [ $status -eq 0 ]; then
  echo "APB RELEASE PASS: all three runs as expected, seed $seed, $((SECONDS - start)) s"
else
  echo "APB RELEASE FAIL: not every run as expected, seed $seed, $((SECONDS - start)) s"
fi
exit $status
