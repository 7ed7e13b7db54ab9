#!/bin/bash
# ----------------------------------------------------------------------------
# video_input_run.sh  Build and run the video input unit bench
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit/video_input}
check="python3 $root/tests/unit/video_input_check.py"
mkdir -p "$work"

# Build
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique \
  --top-module video_input_tb -Mdir "$work/obj" \
  "$root/tests/unit/video_input_tb.sv" \
  "$root/rtl/aaf_pixel_in.sv" "$root/rtl/aaf_config.sv" "$root/rtl/aaf_sequencer.sv" \
  "$root/rtl/aaf_line_store.sv" "$root/rtl/aaf_sram_256x256.sv" "$root/rtl/aaf_clock_gate.sv" \
  "$root/models/fakeram7_256x256.sv" "$root/models/ICGx2_ASAP7_75t_L.sv" > "$work/build.log" 2>&1

failures=0

run() {
  local name=$1 stim=$2
  shift 2
  "$work/obj/Vvideo_input_tb" +stim="$work/$stim.txt" +dump="$work/$name.dump" \
    +verilator+rand+reset+2 "$@" > "$work/$name.log" 2>&1 || true
  if $check check "$work/$name.dump" ${FULL_RATE:-} > "$work/$name.check" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    tail -5 "$work/$name.check"
    failures=$((failures + 1))
  fi
}

# Stimuli
$check gen full "$work/full.txt"
$check gen gaps "$work/gaps.txt" --seed 1
$check gen errors "$work/errors.txt" --seed 1

# Runs
FULL_RATE=--full-rate run full full +verilator+seed+1
run gaps gaps +room=70 +vset=80 +verilator+seed+2
run errors errors +verilator+seed+3
run errors_stalls errors +room=70 +vset=80 +verilator+seed+4
run reset_frame errors +room=80 +vset=90 +reset_at=2000 +verilator+seed+5
run reset_drain full +reset_at=64000 +verilator+seed+6

exit $((failures > 0))
