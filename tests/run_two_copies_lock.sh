#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# Release 3.0's sources and checker by default, from the tree that make
# low-power-source builds; DESIGN=designs/rtu_region_lock_phase.json runs
# release 1.3's. Arguments go to the simulation: +wrong_east_frame must make
# it fail.
design=${DESIGN:-designs/rtu_region_lp.json}
build=${BUILD_DIR:-build/bench/two_copies_lock}
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design)
checker=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if f.endswith("_check.sv")))' $design)
for file in $rtl $checker; do
  [ -f "$file" ] || { echo "two copies lock: $file is missing, run make low-power-source or lock-phase-source"; exit 1; }
done

mkdir -p "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module two_copies_lock_tb --Mdir "$build/obj" -o two_copies_lock \
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tests/models/sg13g2_slgcp_1.sv $rtl $checker tests/two_copies_lock_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

status=0
"$build/obj/two_copies_lock" "$@" > "$build/run.log" 2>&1 || status=1
grep -E "^ERROR" "$build/run.log" | head -10 || true
grep -E "TWO COPIES LOCK (PASS|FAIL)" "$build/run.log" || { echo "TWO COPIES LOCK FAIL: no summary in $build/run.log"; status=1; }
exit $status
