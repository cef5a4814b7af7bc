#!/usr/bin/env bash
set -uo pipefail

usage() {
    echo "usage: tools/bench_unmended.sh --dut-patch FILE --test LIST --expect REGEX [--rtl DIR] [--period NS] TREE"
    exit 2
}

tree=
rtl=
dut_patch=
tests=
expect=
period=
while (( $# )); do
    case $1 in
        --dut-patch) (( $# >= 2 )) || usage; dut_patch=$2; shift 2 ;;
        --test)      (( $# >= 2 )) && [[ $2 =~ ^[a-z0-9_,]+$ ]] || usage; tests=$2; shift 2 ;;
        --expect)    (( $# >= 2 )) || usage; expect=$2; shift 2 ;;
        --rtl)       (( $# >= 2 )) || usage; rtl=$2; shift 2 ;;
        --period)    (( $# >= 2 )) && [[ $2 =~ ^[0-9]+(\.[0-9]+)?$ ]] || usage; period=$2; shift 2 ;;
        -*)          usage ;;
        *)           [[ -z $tree ]] || usage; tree=$1; shift ;;
    esac
done
[[ -n $tree && -n $dut_patch && -n $tests && -n $expect ]] || usage
rtl=${rtl:-$tree/rtl}

POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
TIME_LIMIT_S=${BENCH_UNMENDED_TIME_LIMIT_S:-600}
OUT=${BENCH_UNMENDED_DIR:-build/bench_unmended}
ICG_MODEL=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
    echo "BENCH_UNMENDED FAIL: $*"
    exit 1
}

command -v "$POPPY" >/dev/null || fail "simulator $POPPY not found"
[[ -f $ICG_MODEL ]] || fail "missing cell model $ICG_MODEL"
[[ -f $tree/tb/isq_tb.sv ]] || fail "no testbench in $tree/tb (make the tree's sources first)"
[[ -f $rtl/isq_pkg.sv ]] || fail "no RTL in $rtl"
[[ -f $dut_patch ]] || fail "missing patch $dut_patch"
cases=$tree/tests/cases
for name in ${tests//,/ }; do
    case $name in
        resets|mode) ;;
        regport)     [[ -f $cases/regport_traffic.vec ]] || fail "missing vector file $cases/regport_traffic.vec" ;;
        *)           [[ -f $cases/$name.vec ]] || fail "missing vector file $cases/$name.vec" ;;
    esac
done
mkdir -p "$OUT"
rm -rf "$OUT/dut" "$OUT/files.f" "$OUT/patch.log" "$OUT/bench.log"

# DESIGN UNDER TEST
# The patch must change the RTL, or the run would only repeat the mended design's.
mkdir -p "$OUT/dut"
cp -r "$rtl" "$OUT/dut/rtl" || fail "cannot copy $rtl"
patch -s -p1 -d "$OUT/dut" --no-backup-if-mismatch -F0 < "$dut_patch" > "$OUT/patch.log" 2>&1 ||
    fail "$dut_patch does not apply to $rtl (see $OUT/patch.log)"
diff -rq "$rtl" "$OUT/dut/rtl" > /dev/null && fail "$dut_patch changes nothing in $rtl"
dut=$OUT/dut/rtl

list=$OUT/files.f
{
    echo "$dut/isq_pkg.sv"
    for file in "$dut"/*.sv "$dut"/sim/*.sv; do
        [[ $file == "$dut/isq_pkg.sv" ]] || echo "$file"
    done
    echo "$ICG_MODEL"
    echo "$tree/tb/isq_tb.sv"
} > "$list"

# RUN
# The bench ends with BENCH PASS or BENCH FAIL whatever its exit status, so that line decides.
log=$OUT/bench.log
plusargs=(+test=$tests +cases=$cases/)
[[ -n $period ]] && plusargs+=(+period_ns=$period)
echo "bench of $tree, test=$tests, on $rtl with $dut_patch, log in $log"
start=$(date +%s)
timeout "$TIME_LIMIT_S" "$POPPY" sim -f "$list" -I "$tree/tb" --top isq_tb "${plusargs[@]}" \
    --threads "$THREADS" --build-threads "$THREADS" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
(( status == 124 )) && fail "time-out after $TIME_LIMIT_S s"
result=$(grep -aE '^BENCH (PASS|FAIL)$' "$log" | tail -1)
[[ -n $result ]] || fail "no BENCH PASS or BENCH FAIL line, exit $status (see $log)"
errors=$(grep -acE '^ERROR ' "$log")
found=$(grep -acE "^ERROR .*($expect)" "$log")
grep -aE "^ERROR .*($expect)" "$log" | head -3
echo "$result after $seconds s, $errors errors printed, $found of them expected"
[[ $result == "BENCH FAIL" ]] || fail "the bench passed the unmended RTL"
(( found > 0 )) || fail "the bench failed without the expected error (see $log)"
echo "BENCH_UNMENDED PASS"
