#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

self_test=0
for arg in "$@"; do
  case $arg in
    --self-test) self_test=1 ;;
    *) echo "RING RECOVERY FAIL: unknown argument $arg"; exit 2 ;;
  esac
done

src=${SRC:-build/rtu_lp/src/rtl}
ref=${REF:-build/rtu_lp/ref/rtl}
build=${BUILD_DIR:-build/ring_recovery}
seed=${SEED:-1}
jobs=4
start=$SECONDS

fail() {
  echo "RING RECOVERY FAIL: $*"
  exit 1
}

for file in "$src/rtu_pkg.sv" "$src/rtu_clock_gate.sv" "$src/rtu_filter.sv" "$ref/rtu_filter.sv" \
  tests/models/sg13g2_slgcp_1.sv tests/ring_recovery_tb.sv; do
  [ -f "$file" ] || fail "$file is missing, run make low-power-source"
done

# WINDOW
# After an upset in cycle u the outputs may differ up to cycle u + 29 and
# must agree from u + 30 on. The ring is one-hot from u + 3 at the latest
# (1111 steps through 1110 and 1100 to 1000). A tap reads the fourth entry
# of its bank, so it is right once that bank has loaded four times, four
# cycles apart, on the regular ring, from u + 19. The two multiply-add
# stages make the energy right from u + 21, the energy held for a crossing
# from u + 25, the rise held for a crossing (formed against that energy)
# from u + 29, and the kept register from u + 30.
window=29

# SOURCES
# Release 1.3's filter takes a prefix to sit beside release 3.0's. The
# self-test puts back the old ring, which keeps a bad turn until a reset.
rm -rf "$build/src" "$build/obj"
mkdir -p "$build/src"
sed -E 's/\brtu_filter\b/ref_rtu_filter/' "$ref/rtu_filter.sv" > "$build/src/ref_rtu_filter.sv"
grep -q '^module ref_rtu_filter' "$build/src/ref_rtu_filter.sv" || fail "no rtu_filter module in $ref/rtu_filter.sv"
cp "$src/rtu_filter.sv" "$build/src/rtu_filter.sv"
candidate="release 3.0's filter from $src"
if [ $self_test -eq 1 ]; then
  sed -i 's/turn <= {turn\[2:0\], ~|turn\[2:0\]};/turn <= {turn[2:0], turn[3]};/' "$build/src/rtu_filter.sv"
  grep -q 'turn <= {turn\[2:0\], turn\[3\]};' "$build/src/rtu_filter.sv" \
    || fail "the old ring could not be put into $build/src/rtu_filter.sv"
  candidate="release 3.0's filter from $src with the old ring"
fi

# BUILD
if ! verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module ring_recovery_tb --Mdir "$build/obj" -o ring_recovery \
  "$src/rtu_pkg.sv" tests/models/sg13g2_slgcp_1.sv "$src/rtu_clock_gate.sv" "$build/src/rtu_filter.sv" \
  "$build/src/ref_rtu_filter.sv" tests/ring_recovery_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "the build failed, see $build/build.log"
fi

# RUN
timeout 120 "$build/obj/ring_recovery" +verilator+seed+$seed "+window=$window" > "$build/run.log" 2>&1
status=$?
grep -E '^(ERROR|upset)' "$build/run.log" | head -30
summary=$(grep -E '^RING RECOVERY (PASS|FAIL)' "$build/run.log" | tail -1)
if [ -z "$summary" ]; then
  fail "no summary in $build/run.log (exit $status), $candidate"
fi
if [ $status -ne 0 ] && [ "${summary#RING RECOVERY PASS}" != "$summary" ]; then
  summary="RING RECOVERY FAIL: the simulation exited with $status after: ${summary#RING RECOVERY PASS: }"
fi
echo "$summary; $candidate, seed $seed, $((SECONDS - start)) s"
[ "${summary#RING RECOVERY PASS}" != "$summary" ]
