#!/bin/sh
# Equivalence job of a netlist against the RTL
# Usage: equiv_job.sh FOLDER TOP NETLIST STAGES PARAMETERS LIBRARIES RTL...
# The checker refuses links and inputs in its own folder, so the job lives in the folder's real path
# and its inputs one folder below.
set -e
folder=$1 top=$2 netlist=$3 stages=$4 parameters=$5 libraries=$6
shift 6
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"

# Reference from the RTL, without the scan outputs, which the RTL ties low
echo "equiv: reference of $top"
gatesyn ref --top "$top" $(for library in $libraries; do printf -- '--lib %s ' "$library"; done) \
    $(for parameter in $parameters; do printf -- '-G %s ' "$parameter"; done) \
    --remove-port scan_out --findings "$folder/in/ref.found" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1

# Netlist with the scan outputs turned into wires
echo "equiv: netlist $netlist"
sed -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^module /,/);/s/\bscan_out, *//; /^module /,/);/s/, *scan_out\b//' \
    "$netlist" > "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

quoted=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: equiv.log
threads: 8
budget_wall_s: 1800
EOF
echo "equiv: job in $folder/job.yaml"
