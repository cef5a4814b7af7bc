#!/usr/bin/env bash
set -uo pipefail

usage() {
    echo "usage: tools/wbuf_compare.sh [--dut FILE] [--verilator] [--cycles N] [SEEDS]"
    exit 2
}

seeds=4
dut=rtl/isq_wbuf.sv
engine=poppy
cycles=40000
while (( $# )); do
    case $1 in
        --dut)       (( $# >= 2 )) || usage; dut=$2; shift 2 ;;
        --verilator) engine=verilator; shift ;;
        --cycles)    (( $# >= 2 )) || usage; cycles=$2; shift 2 ;;
        -h|--help)   usage ;;
        *)           [[ $1 =~ ^[1-9][0-9]*$ ]] || usage; seeds=$1; shift ;;
    esac
done

POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
TIME_LIMIT_S=${WBUF_TIME_LIMIT_S:-300}
OUT=${WBUF_DIR:-build/wbuf}
ICG_MODEL=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "WBUF_COMPARE FAIL: $*"
    exit 1
}

command -v "$POPPY" >/dev/null || fail "simulator $POPPY not found"
files=(rtl/isq_pkg.sv $ICG_MODEL rtl/isq_clock_gate.sv rtl/sim/fakeregfile_32x46.sv rtl/isq_wbuf_ram.sv
       "$dut" tests/wbuf/isq_wbuf_r101.sv tests/wbuf/wbuf_compare_tb.sv)
for file in "${files[@]}"; do
    [[ -f $file ]] || fail "missing file $file"
done

mkdir -p "$OUT"
list=$OUT/files.f
printf '%s\n' "${files[@]}" > "$list"
echo "waiting-buffer comparison: $(basename "$dut") against release 1.0.1, $engine, seeds 1 to $seeds, logs in $OUT"

# VERILATOR BUILD
if [[ $engine == verilator ]]; then
    rm -rf "$OUT/obj"
    timeout "$TIME_LIMIT_S" "$POPPY" verilate --binary --timing -j "$THREADS" --top-module wbuf_compare_tb \
        -Mdir "$OUT/obj" -f "$list" > "$OUT/build.log" 2>&1 || fail "build failed (see $OUT/build.log)"
    [[ -x $OUT/obj/Vwbuf_compare_tb ]] || fail "no executable in $OUT/obj"
fi

# RUNS
failed=0
for (( seed = 1; seed <= seeds; seed++ )); do
    log=$OUT/seed$seed.log
    start=$(date +%s.%N)
    if [[ $engine == verilator ]]; then
        timeout "$TIME_LIMIT_S" "$OUT/obj/Vwbuf_compare_tb" +seed=$seed +cycles=$cycles > "$log" 2>&1
    else
        timeout "$TIME_LIMIT_S" "$POPPY" sim -f "$list" --top wbuf_compare_tb --seed $seed +seed=$seed \
            +cycles=$cycles --threads "$THREADS" --build-threads "$THREADS" --cache "$OUT/cache" > "$log" 2>&1
    fi
    status=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')

    # A run passes only with a zero exit and its summary line.
    result=$(grep -E '^WBUF_COMPARE (PASS|FAIL)' "$log" | head -1)
    if (( status == 124 )); then
        echo "seed $seed: time-out after $TIME_LIMIT_S s"
        failed=1
    elif (( status != 0 )) || [[ $result != "WBUF_COMPARE PASS"* ]]; then
        echo "seed $seed: exit $status, ${result:-no summary line} (see $log)"
        failed=1
    else
        printf 'seed %s: %.1f s, %s\n' $seed "$seconds" "${result#WBUF_COMPARE PASS }"
    fi
done

(( failed )) && fail "$(basename "$dut") differs from release 1.0.1 or broke a check"
echo "WBUF_COMPARE PASS $(basename "$dut"), $seeds seeds"
