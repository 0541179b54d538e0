#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh
# Traces and shifts every scan chain of a netlist
# ----------------------------------------------------------------------------
#
# scan_shift.sh FOLDER TOP NETLIST STITCH_LOG BENCH [BLOCK_NETLIST BLOCK_STITCH_LOG]
#
# SIMULATE names the four-state simulation script and CELL_MODELS the cell
# and macro models. A block netlist, when given, stands in every instance of
# its module, and its chains count in the chains that pass through it.

set -euo pipefail

folder=$1
top=$2
netlist=$3
stitch_log=$4
bench=$5
block_netlist=${6:-}
block_stitch_log=${7:-}
: "${SIMULATE:?}" "${CELL_MODELS:?}"

rm -rf "$folder"
mkdir -p "$folder"

# Chains
block_arguments=()
if [ -n "$block_netlist" ]; then
    block_arguments=(--block-netlist "$block_netlist" --block-stitch-log "$block_stitch_log")
fi
python3 tests/scan/scan_chains.py --netlist "$netlist" --top "$top" --stitch-log "$stitch_log" \
    "${block_arguments[@]}" --plusargs "$folder/chains.f" | tee "$folder/chains.txt"

# Shift
{
    printf '%s\n' $CELL_MODELS $block_netlist "$netlist" tests/scan/scan_shift_checker.sv "tests/scan/$bench.sv"
    cat "$folder/chains.f"
} > "$folder/files.f"

start=$(date +%s)
status=0
$SIMULATE "$bench" "$folder/files.f" "$folder/shift.log" || status=$?
grep -E '^SCAN (chain +[0-9]+ +length|FAIL)' "$folder/shift.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$folder/shift.log"; then
    tail -5 "$folder/shift.log"
    echo "scan shift $top: FAIL, see $folder/shift.log"
    exit 1
fi
echo "scan shift $top: pass in $(( $(date +%s) - start )) s, $(grep '^SCAN PASS' "$folder/shift.log")"
