#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_x.sh
# Control outputs known after a minimum reset
# ----------------------------------------------------------------------------
#
# reset_x.sh FOLDER BENCH DESIGN_FILES...
#
# SIMULATE names the four-state simulation script and CELL_MODELS the cell
# and macro models. The design files are RTL or a layout netlist.

set -euo pipefail

folder=$1
bench=$2
shift 2
: "${SIMULATE:?}" "${CELL_MODELS:?}"

if [ $# -eq 0 ]; then
    echo "reset $bench: no design files"
    exit 1
fi

rm -rf "$folder"
mkdir -p "$folder"
printf '%s\n' $CELL_MODELS "$@" "tests/reset/$bench.sv" > "$folder/files.f"

start=$(date +%s)
status=0
$SIMULATE "$bench" "$folder/files.f" "$folder/reset.log" || status=$?
grep -E '^RESET ' "$folder/reset.log" || true
if [ $status -ne 0 ] || ! grep -q '^RESET PASS' "$folder/reset.log"; then
    tail -3 "$folder/reset.log"
    echo "reset $folder: FAIL, see $folder/reset.log"
    exit 1
fi
echo "reset $folder: pass in $(( $(date +%s) - start )) s"
