#!/usr/bin/env bash
# Writes the m1 bank under new module and package names (isq_ to ref_), as the reference of the
# bank comparison, so that it elaborates beside the bank under test.
set -euo pipefail

if (( $# != 2 )); then
    echo "usage: tests/g1000/make_reference.sh M1_TREE OUTPUT" >&2
    exit 2
fi
tree=$1
out=$2

files=("$tree/rtl/isq_pkg.sv" "$tree/rtl/isq_clock_gate.sv")
for file in "$tree"/rtl/isq_bank*.sv; do
    files+=("$file")
done
for file in "${files[@]}"; do
    [[ -f $file ]] || { echo "make_reference: missing $file" >&2; exit 1; }
done

{
    echo "// The m1 bank from $tree, renamed by tests/g1000/make_reference.sh."
    for file in "${files[@]}"; do
        sed -e '1{/^\/\//d}' -e 's/\bisq_/ref_/g' "$file"
    done
} > "$out"

# A name left over would bind the reference to the bank under test.
if grep -n '\bisq_' "$out" >&2; then
    echo "make_reference: isq_ names left in $out" >&2
    exit 1
fi
echo "wrote $out from ${#files[@]} files"
