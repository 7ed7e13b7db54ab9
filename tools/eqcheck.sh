#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh  Equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------------
#
# tools/eqcheck.sh NETLIST STAGES_DIR WORK_DIR RTL..
# Exits 0 only when eqcheck proves the netlist equal to the RTL.

set -euo pipefail
netlist=$1
stages=$2
work=$3
shift 3

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with everything it reads one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Slow-corner libraries, macros last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT RVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | head -1)")
    done
done
for macro in fakeram7_256x256 fakeram7_64x28 fakeram7_256x32; do
    libs+=("$lib_dir/$macro.lib")
done

# Reference and netlist, both without the scan outputs
parameters=()
if [ -n "${LUMA_TAPS:-}" ]; then
    parameters=(-G LUMA_TAPS=$LUMA_TAPS)
fi
gatesyn ref --top aaf "${parameters[@]}" --ignore-assertions \
    --threads 4 ${libs[@]/#/--lib } --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"
python3 scripts/drop_ports.py "$netlist" "$work/in/net.v" aaf scan_out
cp -r "$(realpath "$stages")" "$work/in/stages"

# An x in the RTL may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
fi

# Job
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'aaf'
verilog_design2_top: 'aaf'
liberty_files: [${quoted%, }]
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'map_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
