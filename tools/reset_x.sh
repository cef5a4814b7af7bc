#!/usr/bin/env bash
set -uo pipefail

level=${1:-}
source=${2:-}
(( $# >= 2 )) && shift 2 || shift $#
replacements=("$@")

POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
TIME_LIMIT_S=${RESET_X_TIME_LIMIT_S:-900}
CELLS=/opt/orfs/flow/platforms/asap7/verilog/stdcell
ICG_MODEL=$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v
OUT=${OWN_CHECKS_DIR:-build/own_checks}/reset_x
BENCHES=${RESET_X_BENCHES:-tests/reset_x}

fail() {
    echo "RESET_X FAIL $level $source: $*"
    exit 1
}

need() {
    for file in "$@"; do
        [[ -f $file ]] || fail "missing file $file"
    done
}

case $level in
    isq_top)   bench=reset_x_top_tb;   netlists=(build/isq_bank/synth/isq_bank.v build/isq_steer/synth/isq_steer.v build/isq_top/synth/isq_top.v) ;;
    isq_bank)  bench=reset_x_bank_tb;  netlists=(build/isq_bank/synth/isq_bank.v) ;;
    isq_steer) bench=reset_x_steer_tb; netlists=(build/isq_steer/synth/isq_steer.v) ;;
    *) echo "usage: tools/reset_x.sh isq_top|isq_bank|isq_steer rtl|netlist [REPLACEMENT.sv ...]"; exit 2 ;;
esac

command -v "$POPPY" >/dev/null || fail "simulator $POPPY not found"
mkdir -p $OUT
list=$OUT/${level}_$source.f
log=$OUT/${level}_$source.log

# FILE LIST
case $source in
    rtl)
        need rtl/isq_pkg.sv $ICG_MODEL $BENCHES/$bench.sv "${replacements[@]}"
        {
            echo rtl/isq_pkg.sv
            for file in rtl/*.sv rtl/sim/*.sv; do
                [[ $file == rtl/isq_pkg.sv ]] && continue
                # A file given on the command line stands in for the RTL file of its name.
                for replacement in "${replacements[@]}"; do
                    [[ $(basename "$replacement") == $(basename "$file") ]] && file=$replacement
                done
                echo "$file"
            done
            echo $ICG_MODEL
            echo $BENCHES/$bench.sv
        } > "$list"
        options=()
        ;;
    netlist)
        # LEVEL=FILE takes that level's netlist from FILE, a placed one for instance.
        for item in "${replacements[@]}"; do
            [[ $item == *=* ]] || fail "$item is not LEVEL=FILE"
            for index in "${!netlists[@]}"; do
                [[ ${netlists[$index]} == build/${item%%=*}/synth/${item%%=*}.v ]] && netlists[$index]=${item#*=}
            done
        done
        need rtl/isq_pkg.sv rtl/sim/fakeregfile_32x46.sv $BENCHES/$bench.sv "${netlists[@]}"
        models=($CELLS/asap7sc7p5t_*.v $CELLS/empty.v)
        need "${models[@]}"
        python3 tests/reset_x/vt_cells.py --models "${models[@]}" --out $OUT/${level}_vt_cells.v \
            "${netlists[@]}" || fail "cell models incomplete"
        {
            echo rtl/isq_pkg.sv
            printf '%s\n' "${models[@]}"
            echo $OUT/${level}_vt_cells.v
            echo rtl/sim/fakeregfile_32x46.sv
            printf '%s\n' "${netlists[@]}"
            echo $BENCHES/$bench.sv
        } > "$list"
        # Zero-delay cells: their specify blocks and timing checks are left out.
        options=(-nospecify)
        ;;
    *) fail "source must be rtl or netlist" ;;
esac

# RUN
echo "reset_x $level $source: $(wc -l < "$list") files, log in $log"
timeout "$TIME_LIMIT_S" "$POPPY" sim -f "$list" --top $bench "${options[@]}" --threads "$THREADS" \
    --build-threads "$THREADS" > "$log" 2>&1
status=$?

grep -E '^RESET_X|error' "$log" | head -30
(( status == 124 )) && fail "time-out after $TIME_LIMIT_S s"
(( status != 0 )) && fail "simulator exit $status (see $log)"
grep -q '^RESET_X FAIL' "$log" && fail "bench failed (see $log)"
grep -q '^RESET_X PASS' "$log" || fail "no pass line in $log"
echo "RESET_X PASS $level $source"
