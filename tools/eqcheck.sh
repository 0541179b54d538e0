#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh
# Proves a layout netlist equal to the RTL
# ----------------------------------------------------------------------------
#
# eqcheck.sh TOP NETLIST STAGES FOLDER MACROS CLOCKS RESETS -- RTL files...
#
# The checker refuses a path through a link and inputs in its working folder,
# so the job runs in the real folder with its inputs one level below.

set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
folder=$4
macros=$5
clocks=$6
resets=$7
shift 7
[ "$1" = "--" ] && shift
sources=()
for file in "$@"; do
    sources+=("$(realpath "$file")")
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"

# reference without the chain outputs
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
${SYNTH:-gatesyn} ref --top "$top" "${library_options[@]}" --remove-port scan_out \
    --threads "${THREADS:-4}" -o "$folder/in/reference.v" "${sources[@]}" \
    > "$folder/reference.log" 2>&1

# netlist copy whose chain outputs are inner wires
python3 - "$netlist" "$folder/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [p.strip() for p in head[head.index("(") + 1:].split(",")]
ports = [p for p in ports if p and p != "scan_out"]
text = head[:head.index("(") + 1] + ",\n    ".join(ports) + ");" + body
text = re.sub(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON

# job, in the functional mode with scan and the reset bypass off
library_list=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " $clocks)
reset_list=$(printf "%s: 0, " $resets)
control_rule=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control_rule=off
fi
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
reset: {${reset_list%, }}
reset_cycles: 24
constants: {scan_en: 0, test_mode: 0}
control_rule: $control_rule
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET_S:-900}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
${EQUIV:-eqcheck} --config job.yaml
