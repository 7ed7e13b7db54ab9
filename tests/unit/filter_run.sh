#!/bin/bash
# ----------------------------------------------------------------------------
# filter_run.sh  Build and run the filter and reset unit benches
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit/filter}
rtl=$root/rtl
mkdir -p "$work"

options=(--binary --timing -j 4 -O2 --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique)
chain=("$rtl/aaf_vertical.sv" "$rtl/aaf_horizontal.sv" "$rtl/aaf_normalize.sv" "$rtl/aaf_pixel_out.sv"
       "$rtl/aaf_clock_gate.sv" "$root/models/ICGx2_ASAP7_75t_L.sv")

passed=0
failed=0

run() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1 && grep -q "^BENCH PASS" "$work/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    grep -m 5 -E "MISMATCH|Error" "$work/$name.log" || tail -3 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Reset synchronizer
verilator "${options[@]}" --top-module reset_sync_tb -Mdir "$work/reset_sync" \
  "$root/tests/unit/reset_sync_tb.sv" "$rtl/aaf_reset_sync.sv" > "$work/reset_sync.build" 2>&1
run reset_sync "$work/reset_sync/Vreset_sync_tb"

# Filter chain at each tap count
for taps in 9 11 13; do
  verilator "${options[@]}" -GLUMA_TAPS=$taps --top-module filter_chain_tb -Mdir "$work/chain_$taps" \
    "$root/tests/unit/filter_chain_tb.sv" "${chain[@]}" > "$work/chain_$taps.build" 2>&1
  for test in pass random tail gaps stall; do
    for seed in 1 2; do
      run "chain_${taps}_${test}_$seed" "$work/chain_$taps/Vfilter_chain_tb" +test=$test +seed=$seed
    done
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
