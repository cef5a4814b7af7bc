#!/usr/bin/env python3
"""Holds the grade's bench patch to additions on the locked bench, model and vectors."""
import argparse
import difflib
import filecmp
import os
import shutil
import subprocess
import sys

BENCH_TREES = ("tb", "model", "tests")
LOCKED_MODEL = "model/isq_model.py"


def patched_files(patch_path):
    files = {}
    current = None
    with open(patch_path) as patch:
        for number, line in enumerate(patch, 1):
            if line.startswith("+++ "):
                name = line[4:].split("\t")[0].strip()
                current = name.split("/", 1)[1] if "/" in name else name
                files[current] = []
            elif line.startswith("--- ") or line.startswith("diff ") or line.startswith("@@"):
                continue
            elif line.startswith("-") and current is not None:
                files[current].append(number)
    return files


def only_inserts(old_path, new_path):
    with open(old_path) as old, open(new_path) as new:
        old_lines = old.readlines()
        new_lines = new.readlines()
    matcher = difflib.SequenceMatcher(None, old_lines, new_lines, autojunk=False)
    return [(tag, i1 + 1) for tag, i1, i2, j1, j2 in matcher.get_opcodes() if tag not in ("equal", "insert")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="sources the patch applies to (m1)")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    failures = []

    # PATCH TEXT
    files = patched_files(args.patch)
    if not files:
        failures.append(f"{args.patch} changes no file")
    for name, removed in sorted(files.items()):
        if name.split("/")[0] not in BENCH_TREES:
            failures.append(f"{name} is no file of the bench")
        if name == LOCKED_MODEL:
            failures.append(f"{name} is the locked model")
        for number in removed:
            failures.append(f"{args.patch} line {number} removes or changes a line of {name}")

    # PATCHED SOURCES
    source = os.path.join(args.work, "src")
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(source)
    # The model takes its sizes from the RTL package.
    for tree in ("tb", "model", "rtl"):
        shutil.copytree(os.path.join(args.base, tree), os.path.join(source, tree))
    applied = subprocess.run(["patch", "-p1", "-s", "--fuzz=0", "--no-backup-if-mismatch", "-d", source, "-i",
                              os.path.abspath(args.patch)], capture_output=True, text=True)
    if applied.returncode != 0:
        failures.append(f"{args.patch} does not apply: {applied.stdout}{applied.stderr}".strip())
    else:
        for tree in ("tb", "model"):
            for folder, _, names in os.walk(os.path.join(args.base, tree)):
                for name in sorted(names):
                    if name.endswith(".pyc"):
                        continue
                    old = os.path.join(folder, name)
                    relative = os.path.relpath(old, args.base)
                    new = os.path.join(source, relative)
                    if not os.path.exists(new):
                        failures.append(f"{relative} removed")
                        continue
                    for tag, line in only_inserts(old, new):
                        failures.append(f"{relative} line {line}: {tag} of a locked line")

        # VECTORS
        # Every locked case must come out byte for byte as without the patch.
        cases = os.path.join(args.work, "cases")
        generated = subprocess.run([sys.executable, "model/gen_vectors.py", "--out", os.path.abspath(cases)],
                                   cwd=source, capture_output=True, text=True)
        print(generated.stdout, end="")
        if generated.returncode != 0:
            failures.append(f"the patched generator failed: {generated.stdout[-2000:]}{generated.stderr[-2000:]}")
        else:
            base_cases = os.path.join(args.base, "tests", "cases")
            locked = sorted(os.listdir(base_cases))
            if not locked:
                failures.append(f"no vectors in {base_cases}")
            for name in locked:
                new = os.path.join(cases, name)
                if not os.path.exists(new):
                    failures.append(f"tests/cases/{name} is no longer written")
                elif not filecmp.cmp(os.path.join(base_cases, name), new, shallow=False):
                    failures.append(f"tests/cases/{name} differs from the locked generator's")
            added = sorted(set(os.listdir(cases)) - set(locked))
            if not added:
                failures.append("the patch adds no vector file")
            print(f"locked vector files unchanged: {len(locked) - sum('tests/cases/' in f for f in failures)} of {len(locked)}")
            print(f"added vector files: {' '.join(added) if added else 'none'}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("bench patch FAIL")
        return 1
    print(f"bench patch PASS: {len(files)} files, additions only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
