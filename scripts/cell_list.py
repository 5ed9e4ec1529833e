#!/usr/bin/env python3
"""Build the yield-approved ASAP7 cell list and its complement from the installed kit."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
ALLOWED_VT = {"LVT", "RVT", "SLVT"}
CORNERS = ("SS", "TT", "FF")

CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>SRAM|SL|L|R)$")
LIBERTY_FILE = re.compile(
    r"^asap7sc7p5t_(?P<family>[A-Z0-9]+)_(?P<vt>LVT|RVT|SLVT|SRAM)_(?P<corner>SS|TT|FF)_nldm_\w+\.lib(\.gz)?$"
)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)", re.M)

# Tie, filler, tap and decap cells stay whatever their names say.
KEPT_PREFIXES = ("TIEHI", "TIELO", "FILLER", "TAPCELL", "DECAP")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def fractional(base):
    return re.search(r"xp\d", base) is not None or re.search(r"\dp\d", base) is not None


def stacked_term(base):
    """True for an AND-OR or OR-AND cell with a term of three or more inputs."""
    plain = re.match(r"(AOI|AO|OAI|OA)(\d+)", base)
    if plain:
        return any(int(digit) >= 3 for digit in plain.group(2))
    compound = re.match(r"((?:[AO]\d)+)I?x", base)
    if compound:
        return any(int(digit) >= 3 for digit in re.findall(r"\d", compound.group(1)))
    return False


def adder(base):
    return base.startswith("FA") or base.startswith("MAJ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="the kit's platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", required=True, help="folder for approved_cells.txt, dont_use_cells.txt, cells.tsv")
    args = parser.parse_args()

    platform = Path(args.platform)
    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    if not lib_dir.is_dir() or not lef_dir.is_dir():
        sys.exit(f"cell_list: no Liberty or LEF folder under {platform}")

    # Liberty views: cell -> family and the corners that time it
    family = {}
    corners = {}
    for path in sorted(lib_dir.iterdir()):
        match = LIBERTY_FILE.match(path.name)
        if not match:
            continue
        for cell in LIBERTY_CELL.findall(read_text(path)):
            family.setdefault(cell, match["family"])
            corners.setdefault(cell, set()).add(match["corner"])

    # Layouts: the standard-cell LEF of each Vt flavour
    drawn = set()
    for path in sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")):
        drawn.update(LEF_MACRO.findall(read_text(path)))
    other_lef = set()
    for path in sorted(lef_dir.glob("asap7sc7p5t_*.lef")):
        if not path.name.startswith("asap7sc7p5t_28_"):
            other_lef.update(LEF_MACRO.findall(read_text(path)))

    if not family or not drawn:
        sys.exit("cell_list: the kit's Liberty or LEF files were not found")

    rows = []
    for cell in sorted(set(family) | drawn | other_lef):
        match = CELL_NAME.match(cell)
        if not match:
            sys.exit(f"cell_list: cell name {cell} does not follow the kit's pattern")
        base = match["base"]
        vt = VT_SUFFIX[match["vt"]]
        group = family.get(cell, "PHYSICAL" if cell in drawn else "EXTRA")

        if vt not in ALLOWED_VT:
            reason = "vt_flavour"
        elif cell not in drawn:
            reason = "not_in_library"
        elif cell in family and corners[cell] != set(CORNERS):
            reason = "missing_corner"
        elif base.startswith(KEPT_PREFIXES):
            reason = ""
        elif cell not in family:
            reason = "no_timing"
        elif fractional(base):
            reason = "fractional_drive"
        elif stacked_term(base):
            reason = "three_input_term"
        elif adder(base):
            reason = "adder_majority"
        else:
            reason = ""
        rows.append((cell, base, vt, group, reason))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    approved = [row[0] for row in rows if not row[4]]
    dont_use = [row[0] for row in rows if row[4]]
    (out / "approved_cells.txt").write_text("".join(name + "\n" for name in approved))
    (out / "dont_use_cells.txt").write_text("".join(name + "\n" for name in dont_use))
    with open(out / "cells.tsv", "w") as table:
        table.write("cell\tvt\tfamily\tverdict\treason\n")
        for cell, base, vt, group, reason in rows:
            table.write(f"{cell}\t{vt}\t{group}\t{'removed' if reason else 'approved'}\t{reason or '-'}\n")

    # Counts by family
    reasons = ["fractional_drive", "three_input_term", "adder_majority", "vt_flavour", "not_in_library",
               "missing_corner", "no_timing"]
    families = sorted({row[3] for row in rows})
    width = max(len(name) for name in families + ["family"])
    head = f"{'family':<{width}} {'cells':>6} {'approved':>8} " + " ".join(f"{name:>16}" for name in reasons)
    print(head)
    totals = Counter()
    for name in families:
        members = [row for row in rows if row[3] == name]
        counts = Counter(row[4] for row in members)
        totals.update(counts)
        line = f"{name:<{width}} {len(members):>6} {counts['']:>8} " + " ".join(f"{counts[r]:>16}" for r in reasons)
        print(line)
    print(f"{'all':<{width}} {len(rows):>6} {totals['']:>8} " + " ".join(f"{totals[r]:>16}" for r in reasons))

    by_vt = Counter(row[2] for row in rows if not row[4])
    print("approved by Vt: " + ", ".join(f"{vt} {by_vt[vt]}" for vt in sorted(ALLOWED_VT)))
    print(f"approved {len(approved)}, dont-use {len(dont_use)}, written to {out}")


if __name__ == "__main__":
    main()
