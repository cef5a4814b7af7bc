#!/usr/bin/env bash
set -uo pipefail

level=${1:-}
(( $# >= 1 )) && shift
POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
TIME_LIMIT_S=${SCAN_TIME_LIMIT_S:-900}
CELLS=/opt/orfs/flow/platforms/asap7/verilog/stdcell
SRAM_MODEL=rtl/sim/fakeregfile_32x46.sv

fail() {
    echo "SCAN FAIL $level: $*"
    exit 1
}

# STITCHED SOURCES
# Each level's own chains come from its finished DEF, unless
# LEVEL=FILE names another DEF or netlist.
declare -A source=(
    [isq_bank]=build/isq_bank/9_finish.def
    [isq_steer]=build/isq_steer/9_finish.def
    [isq_top]=build/isq_top/9_finish.def
)
for item in "$@"; do
    [[ $item == *=* && -n ${source[${item%%=*}]+set} ]] || fail "$item is not LEVEL=FILE"
    source[${item%%=*}]=${item#*=}
done

case $level in
    isq_bank|isq_steer) chains=4; partitions=(); defines=() ;;
    isq_top) chains=5; partitions=(isq_steer isq_bank); defines=(-DWITH_CFG_CLK) ;;
    *) echo "usage: tools/scan_flush.sh isq_top|isq_bank|isq_steer [LEVEL=FILE ...]"; exit 2 ;;
esac

command -v "$POPPY" >/dev/null || fail "simulator $POPPY not found"
for file in "${source[$level]}" $SRAM_MODEL tests/scan/scan_flush_tb.sv; do
    [[ -f $file ]] || fail "missing file $file"
done
out=${OWN_CHECKS_DIR:-build/own_checks}/scan/$level
rm -rf "$out" && mkdir -p "$out"

# CHAINS
models=($CELLS/asap7sc7p5t_*.v)
partition_args=()
for partition in "${partitions[@]}"; do
    [[ -f ${source[$partition]} ]] || fail "missing file ${source[$partition]}"
    partition_args+=(--partition "$partition=${source[$partition]}:4")
done
python3 tests/scan/scan_chains.py --top $level --chains $chains --models "${models[@]}" $SRAM_MODEL \
    --out "$out" "${partition_args[@]}" "${source[$level]}" || fail "chain tracing failed"
mapfile -t netlists < "$out/netlists.f"
python3 tests/reset_x/vt_cells.py --models "${models[@]}" $CELLS/empty.v --out "$out/vt_cells.v" \
    "${netlists[@]}" || fail "cell models incomplete"

# SHIFT
{
    printf '%s\n' "${models[@]}"
    echo "$out/vt_cells.v"
    echo $SRAM_MODEL
    printf '%s\n' "${netlists[@]}"
    echo tests/scan/scan_flush_tb.sv
    cat "$out/chains.args"
} > "$out/sim.f"
log=$out/sim.log
timeout "$TIME_LIMIT_S" "$POPPY" sim -f "$out/sim.f" --top scan_flush_tb -nospecify -DDUT=$level \
    "${defines[@]}" -G CHAINS=$chains --threads "$THREADS" --build-threads "$THREADS" > "$log" 2>&1
status=$?

grep -E '^SCAN|error' "$log" | head -20
(( status == 124 )) && fail "time-out after $TIME_LIMIT_S s"
(( status != 0 )) && fail "simulator exit $status (see $log)"
grep -q '^SCAN FAIL' "$log" && fail "flush failed (see $log)"
grep -q '^SCAN PASS' "$log" || fail "no pass line in $log"
echo "SCAN PASS $level: $chains chains"
