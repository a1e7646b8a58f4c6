#!/bin/sh
# Equivalence job of a changed netlist against the netlist it was changed from
# Usage: equiv_netlists.sh FOLDER TOP GOLDEN REVISED CLOCKS LIBRARIES
# Registers are paired one to one, since an ECO keeps every register and its name. The checker refuses links
# and inputs in its own folder, so the job lives in the folder's real path and its inputs one folder below.
set -e
folder=$1 top=$2 golden=$3 revised=$4 clocks=$5 libraries=$6
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp "$golden" "$folder/in/golden.v"
cp "$revised" "$folder/in/revised.v"

quote() { for word in $1; do printf "'%s', " "$word"; done | sed 's/, $//'; }
cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/revised.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quote "$libraries")]
registers: paired
clock: [$(quote "$clocks")]
report_json: report.json
log_file: equiv.log
threads: 4
budget_wall_s: 1800
JOB
echo "equiv: job of $revised against $golden in $folder/job.yaml"
