#!/bin/bash
# Every check of a landing, at full size, from a clean checkout.
# The benches run beside the layout steps, in a group of their own whose
# output is printed when both are done. Each step's verdict is written to
# build/check/results, which decides the exit status.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/check
results=build/check/results
: > "$results"

step() {
  local name=$1
  shift
  local log=build/check/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "PASS $name" >> "$results"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log"
  fi
}

# Sign-off verdicts are read from the last line, since an open item exits 0.
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  tail -3 "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -Eq "SIGNOFF (PASS|PARTIAL|OPEN)"
}

PLATFORM_LIBS=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
memory_libs="--lib $PLATFORM_LIBS/sg13g2_stdcell_slow_1p08V_125C.lib --lib $PLATFORM_LIBS/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib --lib build/rtu_tile/views/rtu_tile_slow.lib"

# RTL AND BENCH
step lint tests/lint.sh
step model python3 tests/test_model.py
step two-copies tests/run_two_copies.sh
# Release 1.1's patched RTL, which its bench and its layout both read
step tower-mask-source make tower-mask-source
# Release 1.3's patched RTL, which its layout and the 160 MHz grade read
step lock-phase-source make lock-phase-source
# Release 3.0's RTL and bench, and the reference of its differential
# simulation
step low-power-source make low-power-source
# The memory views that the layouts of both grades read, made before they
# start side by side
step sram-views make LEVEL=rtu_region sram-views

# The benches of both levels and of releases 1.1 and 1.3, and release 2.1's
# at 6.25 ns, beside the layout steps, then the directed tests. Release 1.2
# changes no logic: its bench is release 1.1's.
benches() {
  step bench-region signoff_step build/check/bench_region.txt run signoff/rtu_region.toml -j 6 --only lock,design,bench,coverage,mutants --out build/check/bench_region
  step bench-tile signoff_step build/check/bench_tile.txt run signoff/rtu_tile.toml -j 6 --only lock,design,bench,coverage,mutants --out build/check/bench_tile
  step tower-mask-bench signoff_step build/check/tower_mask_bench.txt run signoff/rtu_region_tower_mask.toml -j 6 --only lock,design,bench,coverage,mutants --out build/check/tower_mask_bench
  step tower-mask-model python3 build/rtu_region_tower_mask/src/tests/test_model.py
  step lock-phase-bench signoff_step build/check/lock_phase_bench.txt run signoff/rtu_region_lock_phase.toml -j 6 --only lock,design,bench,coverage,mutants --out build/check/lock_phase_bench
  step lock-phase-model python3 build/rtu_region_lock_phase/src/tests/test_model.py
  step grade-bench signoff_step build/check/grade_bench.txt run signoff/rtu_region_160.toml -j 6 --only design,bench --out build/check/grade_bench
  step low-power-bench signoff_step build/check/low_power_bench.txt run signoff/rtu_region_lp.toml -j 6 --only lock,design,bench,coverage,mutants --out build/check/low_power_bench
  step low-power-diff make low-power-diff
  step two-copies-lock tests/run_two_copies_lock.sh
  step ring-recovery tests/run_ring_recovery.sh
  step coef-write tests/run_coef_write.sh
  step core-reset tests/run_core_reset.sh
  step apb-release tests/run_apb_release.sh
}
benches > build/check/benches.out 2>&1 &
benches_pid=$!

# RELEASE 2.0
# The 160 MHz grade of both levels, also beside the layout steps: each level
# through routing, its hold stage and equivalence, sign-off before routing,
# the routed layout's landing checks and the lock, and the final netlists
# proved equal to the RTL. The region reads release 1.3's patched RTL.
grade_routed="lock,slack,routing,constrained,sdc,exceptions,macros,grid,crossings"
grade() {
  step grade-tile make LEVEL=rtu_tile_160 place level-goals
  step grade-early-tile signoff_step build/check/grade_early_tile.txt run signoff/rtu_tile_160.toml --early build/rtu_tile_160/orfs/results/ihp-sg13g2/rtu_tile/base/3_place.def --out build/check/grade_early_tile
  step grade-routed-tile signoff_step build/check/grade_routed_tile.txt run signoff/rtu_tile_160.toml --only $grade_routed --out build/check/grade_routed_tile
  step grade-region make LEVEL=rtu_region_160 place level-goals
  step grade-early-region signoff_step build/check/grade_early_region.txt run signoff/rtu_region_160.toml --early build/rtu_region_160/orfs/results/ihp-sg13g2/rtu_region/base/3_place.def --out build/check/grade_early_region
  step grade-routed-region signoff_step build/check/grade_routed_region.txt run signoff/rtu_region_160.toml --only $grade_routed --out build/check/grade_routed_region
  step grade-equivalence make grade-equivalence
}
grade > build/check/grade.out 2>&1 &
grade_pid=$!

# RELEASE 3.0
# Both levels of the low-power base, beside the other layout steps, as the
# grade's are checked.
low_power() {
  step low-power-tile make LEVEL=rtu_tile_lp place level-goals
  step low-power-early-tile signoff_step build/check/low_power_early_tile.txt run signoff/rtu_tile_lp.toml --early build/rtu_tile_lp/orfs/results/ihp-sg13g2/rtu_tile/base/3_place.def --out build/check/low_power_early_tile
  step low-power-routed-tile signoff_step build/check/low_power_routed_tile.txt run signoff/rtu_tile_lp.toml --only $grade_routed --out build/check/low_power_routed_tile
  step low-power-region make LEVEL=rtu_region_lp place level-goals
  step low-power-early-region signoff_step build/check/low_power_early_region.txt run signoff/rtu_region_lp.toml --early build/rtu_region_lp/orfs/results/ihp-sg13g2/rtu_region/base/3_place.def --out build/check/low_power_early_region
  step low-power-routed-region signoff_step build/check/low_power_routed_region.txt run signoff/rtu_region_lp.toml --only $grade_routed --out build/check/low_power_routed_region
  step low-power-equivalence make low-power-equivalence
}
low_power > build/check/low_power.out 2>&1 &
low_power_pid=$!

# LAYOUT AT FULL SIZE
# Both levels to GDS, the tile first, since the region reads its views.
step flow-tile make LEVEL=rtu_tile place level-goals
step flow-region make LEVEL=rtu_region place level-goals
step floorplan make LEVEL=rtu_region check-floorplan
step memory-inputs python3 flow/common/check_memory_inputs.py build/rtu_region/synth/netlist.v $memory_libs
step early-tile signoff_step build/check/early_tile.txt run signoff/rtu_tile.toml --early build/rtu_tile/orfs/results/ihp-sg13g2/rtu_tile/base/3_place.def --out build/check/early_tile
step early-region signoff_step build/check/early_region.txt run signoff/rtu_region.toml --early build/rtu_region/orfs/results/ihp-sg13g2/rtu_region/base/3_place.def --out build/check/early_region

# ROUTED LAYOUTS
# Slack and the router's rules from the sign-off command, whose open items
# stand in signoff/pending.
step routed-tile signoff_step build/check/routed_tile.txt run signoff/rtu_tile.toml --only slack,routing --out build/check/routed_tile
step routed-region signoff_step build/check/routed_region.txt run signoff/rtu_region.toml --only slack,routing,crossings --out build/check/routed_region
step project-checks make -f signoff/checks.mk check-signoff-scripts
# The stricter antenna deck against a small layout that the kit's deck
# passes (the deck itself runs on the hand-off GDS outside CI)
step antenna-case make antenna-strict-case

# RELEASE 1.1
# The tower mask ECO on release 1.0's final database (its bench is above):
# the layout through routing and hold repair, the removed
# cells against the sign-off exceptions, the routed layout's slack and
# rules, and the ECO netlist proved equal to the patched RTL.
step flow-tower-mask make tower-mask
step tower-mask-frozen make LEVEL=rtu_region tower-mask-frozen-check
step tower-mask-floorplan make LEVEL=rtu_region tower-mask-floorplan
step tower-mask-routed signoff_step build/check/tower_mask_routed.txt run signoff/rtu_region_tower_mask.toml --only slack,routing,frozen,structure --out build/check/tower_mask_routed
step tower-mask-equivalence make tower-mask-equivalence

# RELEASE 1.2
# The timing ECO on release 1.1's final database: its fixes from sign-off's
# extraction of that layout, the layout through routing, the routed
# layout's slack, rules, frozen items and structure, and its netlist proved
# equal to release 1.1's patched RTL. Its bench is release 1.1's, run above.
step flow-timing-eco make timing-eco

# RELEASE 1.3
# The lock phase ECO on release 1.2's final database, beside the timing
# ECO's own checks: the layout through its hold stage, the removed cells
# against the sign-off exceptions, the routed layout's landing checks, its
# frozen items included, and the ECO's final and synthesized netlists
# proved equal to the patched RTL.
lock_phase() {
  step flow-lock-phase make lock-phase
  step lock-phase-frozen make LEVEL=rtu_region lock-phase-frozen-check
  step lock-phase-routed signoff_step build/check/lock_phase_routed.txt run signoff/rtu_region_lock_phase.toml --only $grade_routed,frozen --out build/check/lock_phase_routed
  step lock-phase-equivalence make lock-phase-equivalence
}
lock_phase > build/check/lock_phase.out 2>&1 &
lock_phase_pid=$!

step timing-eco-routed signoff_step build/check/timing_eco_routed.txt run signoff/rtu_region_timing_eco.toml --only slack,routing,frozen,structure --out build/check/timing_eco_routed
step timing-eco-equivalence make timing-eco-equivalence

# THE OUTPUT OF THE STEPS IN THE BACKGROUND
wait $benches_pid
echo "=== benches, run beside the layout steps:"
cat build/check/benches.out
wait $grade_pid
echo "=== the 160 MHz grade, run beside the layout steps:"
cat build/check/grade.out
wait $lock_phase_pid
echo "=== release 1.3, run beside the timing ECO's checks:"
cat build/check/lock_phase.out
wait $low_power_pid
echo "=== release 3.0, run beside the layout steps:"
cat build/check/low_power.out

echo "build/ now holds $(du -sh build/ | cut -f1)"

# A step that left no verdict counts as failed.
expected=57
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "failed: $(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passed passed, $failed failed, of $expected steps"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
