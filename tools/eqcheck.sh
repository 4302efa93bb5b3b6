#!/bin/sh
# Equivalence of a layout netlist and the RTL:
#   eqcheck.sh TOP FOLDER NETLIST STAGES "LIBS" RTL...
# The scan enable is held low and the scan outputs are left out of both sides.
set -e
top=$1
work=$(realpath -m "$2")
netlist=$3
stages=$4
libs=$5
shift 5

rm -rf "$work"
mkdir -p "$work/in"
lib_flags=$(for lib in $libs; do printf ' --lib %s' "$lib"; done)
gatesyn ref --top "$top" $lib_flags --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
