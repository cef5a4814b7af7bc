#!/usr/bin/env bash
set -uo pipefail

usage() {
    echo "usage: tools/bank_compare.sh [--dut-patch FILE | --dut-tree DIR] [--seeds N] [--cycles N] [GRADE_TREE [M1_TREE]]"
    exit 2
}

grade=build/g1000/src
m1=build/m1/src
dut_patch=
dut_tree=
seeds=6
cycles=100000
trees=()
while (( $# )); do
    case $1 in
        --dut-patch) (( $# >= 2 )) || usage; dut_patch=$2; shift 2 ;;
        --dut-tree)  (( $# >= 2 )) || usage; dut_tree=$2; shift 2 ;;
        --seeds)     (( $# >= 2 )) && [[ $2 =~ ^[1-9][0-9]*$ ]] || usage; seeds=$2; shift 2 ;;
        --cycles)    (( $# >= 2 )) && [[ $2 =~ ^[1-9][0-9]*$ ]] || usage; cycles=$2; shift 2 ;;
        -h|--help)   usage ;;
        -*)          usage ;;
        *)           trees+=("$1"); shift ;;
    esac
done
(( ${#trees[@]} <= 2 )) || usage
(( ${#trees[@]} >= 1 )) && grade=${trees[0]}
(( ${#trees[@]} == 2 )) && m1=${trees[1]}
[[ -n $dut_patch && -n $dut_tree ]] && usage

POPPY=${POPPY:-poppy}
THREADS=${THREADS:-4}
TIME_LIMIT_S=${BANK_CMP_TIME_LIMIT_S:-240}
OUT=${BANK_CMP_DIR:-build/bank_compare}
ICG_MODEL=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CASES=(g1_late_producer g4_slot_reused g5_two_producers same_cycle grant_at_write no_broadcast
       both_sources rearm reset_first)

fail() {
    echo "BANK_COMPARE FAIL: $*"
    exit 1
}

command -v "$POPPY" >/dev/null || fail "simulator $POPPY not found"
[[ -f $ICG_MODEL ]] || fail "missing cell model $ICG_MODEL"
[[ -f $m1/rtl/isq_bank.sv ]] || fail "no m1 bank in $m1"
# Only this script's own files are cleared, since another run may keep its folder inside.
mkdir -p "$OUT"
rm -rf "$OUT/cache" "$OUT/dut" "$OUT"/seed*.log "$OUT/files.f" "$OUT/ref_bank.sv" "$OUT/reference.log" "$OUT/patch.log"
for name in "${CASES[@]}"; do
    rm -f "$OUT/$name.log"
done

# BANK UNDER TEST
if [[ -n $dut_tree ]]; then
    dut=$dut_tree
else
    dut=$grade
fi
[[ -f $dut/rtl/isq_bank.sv ]] || fail "no bank in $dut (make the grade's sources first, or give a tree)"
if [[ -n $dut_patch ]]; then
    [[ -f $dut_patch ]] || fail "missing patch $dut_patch"
    mkdir -p "$OUT/dut"
    cp -r "$dut/rtl" "$OUT/dut/" || fail "cannot copy $dut/rtl"
    patch -s -p1 -d "$OUT/dut" --no-backup-if-mismatch < "$dut_patch" > "$OUT/patch.log" 2>&1 ||
        fail "$dut_patch does not apply to $dut (see $OUT/patch.log)"
    dut=$OUT/dut
fi

# The whole RTL folder of the tree is read, so that a module that the bank gained is found.
dut_files=("$dut/rtl/isq_pkg.sv")
for file in "$dut"/rtl/*.sv "$dut"/rtl/sim/*.sv; do
    [[ $file == "$dut/rtl/isq_pkg.sv" ]] || dut_files+=("$file")
done

# REFERENCE
bash tests/g1000/make_reference.sh "$m1" "$OUT/ref_bank.sv" > "$OUT/reference.log" 2>&1 ||
    fail "reference not written (see $OUT/reference.log)"

list=$OUT/files.f
printf '%s\n' "${dut_files[@]}" "$ICG_MODEL" "$OUT/ref_bank.sv" tests/g1000/bank_compare_tb.sv > "$list"
echo "bank comparison: $dut against the m1 bank of $m1, seeds 1 to $seeds of $cycles cycles and ${#CASES[@]} cases, logs in $OUT"

# RUNS
# The first run compiles into the cache and the others reuse it.
failed=0
runs=()
for (( seed = 1; seed <= seeds; seed++ )); do
    runs+=("random:$seed")
done
for name in "${CASES[@]}"; do
    runs+=("$name:1")
done

for run in "${runs[@]}"; do
    name=${run%%:*}
    seed=${run##*:}
    if [[ $name == random ]]; then
        log=$OUT/seed$seed.log
        label="seed $seed"
    else
        log=$OUT/$name.log
        label=$name
    fi
    start=$(date +%s.%N)
    timeout "$TIME_LIMIT_S" "$POPPY" sim -f "$list" --top bank_compare_tb --seed "$seed" +seed=$seed \
        +test=$name +cycles=$cycles --threads "$THREADS" --build-threads "$THREADS" --cache "$OUT/cache" > "$log" 2>&1
    status=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')

    # A run passes only with a zero exit and its summary line.
    result=$(grep -E '^BANK_COMPARE (PASS|FAIL)' "$log" | head -1)
    if (( status == 124 )); then
        echo "$label: time-out after $TIME_LIMIT_S s"
        failed=1
    elif (( status != 0 )) || [[ $result != "BANK_COMPARE PASS"* ]]; then
        echo "$label: exit $status, ${result:-no summary line} (see $log)"
        failed=1
    else
        printf '%s: %.1f s, %s\n' "$label" "$seconds" "${result#BANK_COMPARE PASS }"
    fi
done

(( failed )) && fail "the bank of $dut differs from m1's or broke a check"
echo "BANK_COMPARE PASS $dut, $seeds seeds and ${#CASES[@]} cases"
