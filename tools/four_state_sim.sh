#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# four_state_sim.sh
# Four-state simulation of a bench from a file list
# ----------------------------------------------------------------------------
#
# four_state_sim.sh TOP FILE_LIST LOG [PLUSARGS...]
#
# Cell models run without their specify blocks. Every register starts at X,
# which the reset check relies on.

set -euo pipefail

top=$1
file_list=$2
log=$3
shift 3

poppy sim -f "$file_list" --top "$top" -nospecify \
    --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" "$@" > "$log" 2>&1
