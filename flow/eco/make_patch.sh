#!/usr/bin/env bash
# Writes eco/final.patch: the difference of the final revision's sources in FINAL_TREE (rtl,
# model, tb, tests and constraints) from the base revision's in this checkout. make applies it to a copy.
set -euo pipefail
tree=${1:?usage: flow/eco/make_patch.sh FINAL_TREE [PATCH]}
patch=${2:-eco/final.patch}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/a" "$work/b"
cp -r rtl model tb tests constraints "$work/a/"
for folder in rtl model tb tests constraints; do
    cp -r "$tree/$folder" "$work/b/"
done
# The final vectors are written by the patched model at build time, never patched in.
rm -rf "$work/b/tests/cases"
cp -r tests/cases "$work/b/tests/"
find "$work" -name '__pycache__' -prune -exec rm -rf {} +

status=0
(cd "$work" && diff -ruN a b) > "$work/patch" || status=$?
(( status <= 1 )) || { echo "diff failed"; exit 1; }
# Dates are dropped from the file lines, so the patch changes only with the sources.
sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$/\1/' "$work/patch" > "$patch"
grep '^+++ ' "$patch" | sed 's/^+++ b\//changed /'
