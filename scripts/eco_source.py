#!/usr/bin/env python3
"""Patched copy of rtl/ and tb/ for a functional ECO, and its design file.

Exit status: 0 the copy is written, 1 a patch or the runs are refused.
"""

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grade_design  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ("rtl", "tb")
MAX_RUNS = 12


def refuse(message):
    print(f"eco_source: {message}", file=sys.stderr)
    sys.exit(1)


def patched_paths(patch):
    paths = []
    for line in open(patch):
        match = re.match(r"\+\+\+ (\S+)", line)
        if match and match.group(1) != "/dev/null":
            paths.append(match.group(1).split("/", 1)[-1])
    return paths


def apply_patch(patch, folder):
    if not os.path.exists(patch) or not open(patch).read().strip():
        print(f"{patch}: no change")
        return
    outside = [path for path in patched_paths(patch) if path.split("/")[0] not in COPIED]
    if outside:
        refuse(f"{patch} changes files outside {' and '.join(COPIED)}: {', '.join(outside)}")
    with open(patch) as text:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "--reject-file=-", "-d", folder], stdin=text, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        refuse(f"{patch} does not apply cleanly (patch exit {result.returncode})\n{result.stderr}")


def extra_runs(listing):
    if not os.path.exists(listing):
        return []
    runs = []
    for line in open(listing):
        line = line.strip()
        if line and not line.startswith("#"):
            runs.append(" ".join(line.split()))
    return runs


# Every string of the design file that names a file or folder under rtl/ or
# tb/ is taken to the copy.
def relocate(value, prefix):
    if isinstance(value, dict):
        return {key: relocate(item, prefix) for key, item in value.items()}
    if isinstance(value, list):
        return [relocate(item, prefix) for item in value]
    if isinstance(value, str) and value.split("/")[0] in COPIED:
        return f"{prefix}/{value}"
    return value


# Files whose text is unchanged keep their time, so a rerun redoes no
# synthesis.
def update(staging, out):
    for folder, _, files in os.walk(staging):
        target_folder = os.path.join(out, os.path.relpath(folder, staging))
        os.makedirs(target_folder, exist_ok=True)
        for name in files:
            source = os.path.join(folder, name)
            target = os.path.join(target_folder, name)
            if not os.path.isfile(target) or not filecmp.cmp(source, target, shallow=False):
                shutil.copy2(source, target)
    for folder, _, files in os.walk(out, topdown=False):
        kept = os.path.join(staging, os.path.relpath(folder, out))
        for name in files:
            if not os.path.exists(os.path.join(kept, name)):
                os.remove(os.path.join(folder, name))
        if not os.path.exists(kept):
            os.rmdir(folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of the copy, such as build/eco/source")
    parser.add_argument("--rtl-patch", default="eco/rtl.patch")
    parser.add_argument("--tb-patch", default="eco/tb.patch")
    parser.add_argument("--plusargs", default="eco/plusargs.txt", help="runs added to the bench, one a line")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    staging = out + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    try:
        write_copy(args, out, staging)
    finally:
        shutil.rmtree(staging, ignore_errors=True)


def write_copy(args, out, staging):
    for folder in COPIED:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(staging, folder))

    apply_patch(args.rtl_patch, staging)
    apply_patch(args.tb_patch, staging)

    design = json.load(open(args.design))
    prefix = os.path.relpath(out, ROOT)
    design = relocate(design, prefix)
    runs = design["bench"]["plusargs"] + extra_runs(args.plusargs)
    repeated = sorted({run for run in runs if runs.count(run) > 1})
    if repeated:
        refuse(f"bench runs given twice: {', '.join(repeated)}")
    if len(runs) > MAX_RUNS:
        refuse(f"{len(runs)} bench runs, at most {MAX_RUNS}")
    design["bench"]["plusargs"] = runs
    with open(os.path.join(staging, "design.json"), "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    with open(os.path.join(staging, "design_1ghz.json"), "w") as text:
        text.write(grade_design.text_of(grade_design.grade(design)))

    update(staging, out)
    print(f"{prefix}/design.json and design_1ghz.json: {len(runs)} bench runs, sources under {prefix}")


if __name__ == "__main__":
    main()
