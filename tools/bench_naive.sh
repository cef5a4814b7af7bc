#!/usr/bin/env bash
set -uo pipefail

usage() {
    echo "usage: tools/bench_naive.sh [--dut-patch FILE] [--tests LIST] [GRADE_TREE]"
    exit 2
}

tree=build/g1000/src
dut_patch=
tests=mask
while (( $# )); do
    case $1 in
        --dut-patch) (( $# >= 2 )) || usage; dut_patch=$2; shift 2 ;;
        --tests)     (( $# >= 2 )) && [[ $2 =~ ^[a-z0-9_,]+$ ]] || usage; tests=$2; shift 2 ;;
        -*)          usage ;;
        *)           tree=$1; shift ;;
    esac
done

POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
TIME_LIMIT_S=${BENCH_NAIVE_TIME_LIMIT_S:-600}
OUT=${BENCH_NAIVE_DIR:-build/bench_naive}
ICG_MODEL=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "BENCH_NAIVE FAIL: $*"
    exit 1
}

command -v "$POPPY" >/dev/null || fail "simulator $POPPY not found"
[[ -f $ICG_MODEL ]] || fail "missing cell model $ICG_MODEL"
[[ -f $tree/rtl/isq_bank_producer.sv && -f $tree/tb/isq_tb.sv ]] || fail "no grade sources in $tree (make g1000-src first)"
for name in ${tests//,/ }; do
    [[ -f $tree/tests/cases/$name.vec ]] || fail "missing vector file $tree/tests/cases/$name.vec"
done
mkdir -p "$OUT"
rm -rf "$OUT/dut" "$OUT/files.f" "$OUT/patch.log" "$OUT/bench.log"

# DESIGN UNDER TEST
dut=$tree
if [[ -n $dut_patch ]]; then
    [[ -f $dut_patch ]] || fail "missing patch $dut_patch"
    mkdir -p "$OUT/dut"
    cp -r "$tree/rtl" "$OUT/dut/" || fail "cannot copy $tree/rtl"
    patch -s -p1 -d "$OUT/dut" --no-backup-if-mismatch < "$dut_patch" > "$OUT/patch.log" 2>&1 ||
        fail "$dut_patch does not apply to $tree (see $OUT/patch.log)"
    dut=$OUT/dut
fi

list=$OUT/files.f
{
    echo "$dut/rtl/isq_pkg.sv"
    for file in "$dut"/rtl/*.sv "$dut"/rtl/sim/*.sv; do
        [[ $file == "$dut/rtl/isq_pkg.sv" ]] || echo "$file"
    done
    echo "$ICG_MODEL"
    echo "$tree/tb/isq_tb.sv"
} > "$list"

# RUN
# The bench ends with BENCH PASS or BENCH FAIL whatever its exit status, so that line decides.
log=$OUT/bench.log
echo "locked bench, test=$tests, on the bank of $dut, log in $log"
start=$(date +%s)
timeout "$TIME_LIMIT_S" "$POPPY" sim -f "$list" -I "$tree/tb" --top isq_tb +test=$tests \
    +cases=$tree/tests/cases/ +period_ns=1.0 --threads "$THREADS" --build-threads "$THREADS" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
(( status == 124 )) && fail "time-out after $TIME_LIMIT_S s"
result=$(grep -aE '^BENCH (PASS|FAIL)$' "$log" | tail -1)
[[ -n $result ]] || fail "no BENCH PASS or BENCH FAIL line, exit $status (see $log)"
mismatches=$(grep -acE '^VECTOR MISMATCH cycle [0-9]+' "$log")
grep -aE '^VECTOR MISMATCH cycle [0-9]+' "$log" | head -3
grep -aE '\.vec: [0-9]+ mismatches|clk cycles' "$log"
echo "$result after $seconds s, $mismatches mismatches printed"
[[ $result == "BENCH PASS" ]]
