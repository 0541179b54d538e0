#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# high_water.sh
# Hand mutants of the HIGH_WATER flag against the bench
# ----------------------------------------------------------------------------
#
# high_water.sh FOLDER
#
# MUTANT_BUILD is the bench build command up to its --Mdir folder,
# MUTANT_TOP the bench's top module, MUTANT_SOURCES the models, RTL and bench
# files in build order, and MUTANT_PERIOD the core_clk period. MUTANT_RUNS and
# MUTANT_NAMES narrow the runs and the mutants.

set -uo pipefail

folder=$1
: "${MUTANT_BUILD:?}" "${MUTANT_TOP:?}" "${MUTANT_SOURCES:?}" "${MUTANT_PERIOD:?}"
runs=${MUTANT_RUNS:-+test=high_water +test=axil}
names=${MUTANT_NAMES:-}

# ============================================================================
# Mutants
# ============================================================================

mutant_names=()
mutant_files=()
mutant_lines=()
mutant_changes=()

# mutant NAME FILE LINE CHANGED: LINE must stand exactly once in rtl/FILE
mutant() {
    mutant_names+=("$1")
    mutant_files+=("$2")
    mutant_lines+=("$3")
    mutant_changes+=("$4")
}

counters=top/top_status_counters.sv
registers=top/top_axil_regs.sv
top=top/yacuiba_ofe.sv

mutant level_383 $counters \
    '    assign level_high = fifo_level[9] | (fifo_level[8] & fifo_level[7]);' \
    '    assign level_high = fifo_level[9] | (fifo_level[8] & (fifo_level[7] | (&fifo_level[6:0])));'
mutant level_385 $counters \
    '    assign level_high = fifo_level[9] | (fifo_level[8] & fifo_level[7]);' \
    '    assign level_high = fifo_level[9] | (fifo_level[8] & fifo_level[7] & (|fifo_level[6:0]));'
mutant not_sticky $counters \
    '        high_water <= core_reset_n & ~clear_high_water & (high_water | level_high);' \
    '        high_water <= core_reset_n & ~clear_high_water & level_high;'
mutant core_reset_keeps_flag $counters \
    '        high_water <= core_reset_n & ~clear_high_water & (high_water | level_high);' \
    '        high_water <= ~clear_high_water & (high_water | level_high);'
mutant set_wins_over_clear $counters \
    '        high_water <= core_reset_n & ~clear_high_water & (high_water | level_high);' \
    '        high_water <= core_reset_n & (~clear_high_water | level_high) & (high_water | level_high);'
mutant clear_bit_1_ignored $registers \
    '                          & s_axil_wstrb[0] & s_axil_wdata[1];' \
    "                          & s_axil_wstrb[0] & 1'b0;"
mutant clear_bit_0_clears_flag $registers \
    '                          & s_axil_wstrb[0] & s_axil_wdata[1];' \
    '                          & s_axil_wstrb[0] & (s_axil_wdata[1] | s_axil_wdata[0]);'
mutant clear_any_byte $registers \
    '                          & s_axil_wstrb[0] & s_axil_wdata[1];' \
    '                          & (|s_axil_wstrb) & s_axil_wdata[1];'
mutant clear_any_address $registers \
    '        clear_high_water <= axil_reset_n & write_now & (write_index == CLEAR)' \
    '        clear_high_water <= axil_reset_n & write_now'
mutant read_bit_31_zero $registers \
    "            FIFO_LEVEL:        read_word = {high_water, 21'd0, fifo_level};" \
    "            FIFO_LEVEL:        read_word = {1'b0, 21'd0, fifo_level};"
mutant read_flag_in_bit_10 $registers \
    "            FIFO_LEVEL:        read_word = {high_water, 21'd0, fifo_level};" \
    "            FIFO_LEVEL:        read_word = {21'd0, high_water, fifo_level};"
mutant id_metal_01 $registers \
    "    localparam logic [7:0]  ID_METAL = 8'h00;" \
    "    localparam logic [7:0]  ID_METAL = 8'h01;"
mutant flag_on_counter_clear $top \
    '        .clear_high_water      (clear_high_water),' \
    '        .clear_high_water      (clear),'

# ============================================================================
# Build and run
# ============================================================================

# apply FOLDER FILE LINE CHANGED: replace the one copy of LINE
apply() {
    python3 - "$@" <<'EOF'
import sys
folder, name, line, changed = sys.argv[1:5]
path = f"{folder}/rtl/{name}"
lines = open(path).read().split("\n")
found = [index for index, text in enumerate(lines) if text == line]
if len(found) != 1:
    print(f"{path}: the mutated line stands {len(found)} times")
    sys.exit(1)
lines[found[0]] = changed
open(path, "w").write("\n".join(lines))
EOF
}

# build FOLDER: the bench on the RTL copy in FOLDER
build() {
    local sources=()
    local source
    for source in $MUTANT_SOURCES; do
        case $source in
            rtl/*) sources+=("$1/$source") ;;
            *)     sources+=("$source") ;;
        esac
    done
    $MUTANT_BUILD "$1/obj" "${sources[@]}" > "$1/build.log" 2>&1
}

# run FOLDER PLUSARGS: pass as the sim target judges a run
run() {
    local log="$1/$(echo "$2" | tr -d '+' | tr ' ' ',').log"
    timeout 1800 "$1/obj/V$MUTANT_TOP" +verilator+seed+1 $2 +period_ns="$MUTANT_PERIOD" > "$log" 2>&1
    grep -v '^- ' "$log" | tail -1 | grep -q 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"
}

# prepare FOLDER: a fresh copy of rtl/
prepare() {
    rm -rf "$1"
    mkdir -p "$1"
    cp -r rtl "$1/rtl"
}

# ============================================================================
# Unmutated RTL
# ============================================================================

prepare "$folder/unmutated"
if ! build "$folder/unmutated"; then
    tail -20 "$folder/unmutated/build.log"
    echo "mutants: the unmutated RTL does not build"
    exit 1
fi
for plusargs in $runs; do
    if ! run "$folder/unmutated" "$plusargs"; then
        echo "mutants: the unmutated RTL fails $plusargs, see $folder/unmutated"
        exit 1
    fi
done
echo "unmutated RTL: passes $runs"

# ============================================================================
# Mutants
# ============================================================================

killed=0
survived=0
broken=0
printf '%-26s %-10s %s\n' mutant result "failing runs"
for index in "${!mutant_names[@]}"; do
    name=${mutant_names[$index]}
    if [ -n "$names" ] && [[ " ${names//,/ } " != *" $name "* ]]; then
        continue
    fi
    mutant_folder=$folder/$name
    prepare "$mutant_folder"
    if ! apply "$mutant_folder" "${mutant_files[$index]}" "${mutant_lines[$index]}" "${mutant_changes[$index]}" \
            > "$mutant_folder/apply.log" 2>&1; then
        broken=$((broken + 1))
        printf '%-26s %-10s %s\n' "$name" "NOT BUILT" "$(cat "$mutant_folder/apply.log")"
        continue
    fi
    if ! build "$mutant_folder"; then
        broken=$((broken + 1))
        printf '%-26s %-10s %s\n' "$name" "NOT BUILT" "see $mutant_folder/build.log"
        continue
    fi
    failing=""
    for plusargs in $runs; do
        run "$mutant_folder" "$plusargs" || failing="$failing $plusargs"
    done
    if [ -n "$failing" ]; then
        killed=$((killed + 1))
        printf '%-26s %-10s %s\n' "$name" killed "${failing# }"
    else
        survived=$((survived + 1))
        printf '%-26s %-10s %s\n' "$name" SURVIVED "-"
    fi
done

total=$((killed + survived + broken))
echo "mutants: $killed of $total killed, $survived survived, $broken not built"
[ $survived -eq 0 ] && [ $broken -eq 0 ] && [ $total -gt 0 ]
