#!/bin/bash
# ----------------------------------------------------------------------------
# coef_run.sh  Build and run the map and coefficient unit benches
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit/coef}
rtl=$root/rtl
mkdir -p "$work"

options=(--binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique)
map_path=("$rtl/aaf_reset_sync.sv" "$rtl/aaf_sync.sv" "$rtl/aaf_map_in.sv" "$rtl/aaf_async_fifo.sv")
generator=("$rtl/aaf_coef_gen.sv" "$rtl/aaf_map_store.sv" "$rtl/aaf_map_interp.sv"
           "$rtl/aaf_kernel_tap.sv" "$rtl/aaf_reciprocal.sv" "$rtl/aaf_sram_64x28.sv"
           "$rtl/aaf_sram_256x32.sv" "$rtl/aaf_clock_gate.sv" "$root/models/fakeram7_64x28.sv"
           "$root/models/fakeram7_256x32.sv" "$root/models/ICGx2_ASAP7_75t_L.sv")

failures=0

report() {
  local name=$1 log=$2
  if grep -q "bench errors 0" "$log" && ! grep -q ERROR "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    grep -m 5 ERROR "$log" || tail -3 "$log"
    failures=$((failures + 1))
  fi
}

# Reciprocal, every sum of both widths
for width in 18 17; do
  verilator "${options[@]}" -GSUM_WIDTH=$width --top-module reciprocal_tb -Mdir "$work/recip_$width" \
    "$root/tests/unit/reciprocal_tb.sv" "$rtl/aaf_reciprocal.sv" > "$work/recip_$width.build" 2>&1
  "$work/recip_$width/Vreciprocal_tb" > "$work/recip_$width.log" 2>&1
  if grep -q " 0 errors" "$work/recip_$width.log"; then
    echo "PASS reciprocal_$width"
  else
    echo "FAIL reciprocal_$width"
    failures=$((failures + 1))
  fi
done

# Map port and FIFO
verilator "${options[@]}" --top-module map_fifo_tb -Mdir "$work/fifo" \
  "$root/tests/unit/map_fifo_tb.sv" "${map_path[@]}" > "$work/fifo.build" 2>&1
fifo_run() {
  local name=$1
  shift
  "$work/fifo/Vmap_fifo_tb" "$@" > "$work/$name.log" 2>&1 || true
  report "$name" "$work/$name.log"
}
fifo_run fifo_nominal +verilator+seed+1
fifo_run fifo_fast_map +clk_half=700 +map_half=301 +verilator+seed+2
fifo_run fifo_slow_map +clk_half=455 +map_half=1013 +verilator+seed+3
fifo_run fifo_short_pulse +clk_half=300 +map_half=682 +pulse=200 +verilator+seed+4

# Coefficient generator at each tap count
for taps in 11 9 13; do
  verilator "${options[@]}" -GLUMA_TAPS=$taps --top-module coef_gen_tb -Mdir "$work/gen_$taps" \
    "$root/tests/unit/coef_gen_tb.sv" "${map_path[@]}" "${generator[@]}" > "$work/gen_$taps.build" 2>&1
  for seed in 1 2; do
    name=coef_gen_${taps}_$seed
    "$work/gen_$taps/Vcoef_gen_tb" +dump="$work/$name.dump" +verilator+seed+$seed \
      > "$work/$name.log" 2>&1 || true
    if python3 "$root/tests/unit/coef_gen_check.py" --luma-taps $taps "$work/$name.dump" \
         > "$work/$name.check" 2>&1; then
      report "$name" "$work/$name.log"
    else
      echo "FAIL $name"
      tail -5 "$work/$name.check"
      failures=$((failures + 1))
    fi
  done
done

exit $((failures > 0))
