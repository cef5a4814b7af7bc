#!/usr/bin/env bash
# Writes release 1.0.1's waiting buffer under new module names, as the reference of the
# waiting-buffer comparison. Run from the repository's root; the output is committed.
set -euo pipefail
release=66e77bf791fd41d7b6da241f8b276b37bc1af308
out=tests/wbuf/isq_wbuf_r101.sv
{
    echo "// Release 1.0.1's waiting buffer (commit $release), renamed; written by tests/wbuf/make_reference.sh."
    for file in rtl/isq_wbuf.sv rtl/isq_wbuf_ram.sv; do
        git show $release:$file | sed -e '1{/^\/\//d}' -e 's/\bisq_wbuf_ram\b/isq_wbuf_ram_r101/g' -e 's/\bisq_wbuf\b/isq_wbuf_r101/g'
    done
} > $out
echo wrote $out
