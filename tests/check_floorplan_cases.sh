#!/bin/bash
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 TILE_DEF REGION_DEF [CHECK_OPTIONS...]"
  exit 2
fi
tile=$1
region=$2
shift 2
options=("$@")
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/chains
out=$root/build/chains
mkdir -p "$out"
failed=0

# Each case edits a copy of one level's placed DEF, and the floorplan check
# must then fail with every pattern given. An edit that no longer matches
# the layout fails the case too, so that a renamed cell cannot hide it.
run_case() {
  local name=$1
  local level=$2
  shift 2
  local source=$tile
  [ "$level" = rtu_region ] && source=$region
  local edited=$out/$name.def
  local log=$out/$name.log
  sed -f "$cases/$name.sed" "$source" > "$edited"
  if cmp -s "$source" "$edited"; then
    echo "FAIL case $name: the edit changed nothing in $source"
    failed=$((failed + 1))
    return
  fi
  local inputs=("$edited")
  [ "$level" = rtu_region ] && inputs=("$tile" "$edited")

  "${PYTHON:-python3}" "$root/flow/check_floorplan.py" "${options[@]}" "${inputs[@]}" > "$log" 2>&1
  local status=$?
  grep "^FAIL" "$log" | sed "s/^/case $name: /"
  if [ $status -ne 1 ]; then
    echo "FAIL case $name: the check exited with $status, not 1 (see $log)"
    failed=$((failed + 1))
    return
  fi
  local pattern
  for pattern in "$@"; do
    if ! grep -Eq "^FAIL .*$pattern" "$log"; then
      echo "FAIL case $name: no FAIL line matches '$pattern'"
      failed=$((failed + 1))
    fi
  done
}

# CASES
run_case cut_chain rtu_tile "rtu_tile: chain [0-7] is cut after " "rtu_tile: [0-9]+ scan flops are on no chain"
run_case mixed_clocks rtu_region "rtu_region: chain [0-7] mixes clk and pclk" \
  "rtu_region: chain 8 lacks 1 of the [0-9]+ pclk flops"
run_case synchronizer_end rtu_region \
  'rtu_region: chain 8 ends on u_apb_reset\.stage1\$_DFF_PN0_, the first stage of a synchronizer'

if [ $failed -ne 0 ]; then
  echo "floorplan cases: $failed failures"
  exit 1
fi
echo "floorplan cases: every case failed as it should"
