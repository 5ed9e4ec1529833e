#!/usr/bin/env python3
"""Hold a gate netlist to the approved cell list and the SLVT cap, with the
spare cells (instances named spare_*) counted apart and held to their flavour.

Exit status: 0 the netlist passes, 1 it breaks a rule, 2 the inputs could not be read.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "generate", "endgenerate", "specify",
    "endspecify", "timescale", "function", "endfunction", "task", "endtask", "initial", "always",
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")
VT = re.compile(r"_ASAP7_75t_(SRAM|SL|L|R)$")
VT_NAME = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SPARE = re.compile(r"^\\?spare_")


def fail_input(message):
    print(f"check_cells: {message}", file=sys.stderr)
    sys.exit(2)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`.*$", " ", text, flags=re.M)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def read_modules(paths):
    """Module name -> Counter of (cell or module type, spare) of each instance."""
    modules = {}
    for path in paths:
        try:
            text = strip_comments(Path(path).read_text())
        except OSError as error:
            fail_input(f"cannot read {path}: {error.strerror}")
        current = None
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if tokens[:1] == ["endmodule"]:
                current = None
                tokens = tokens[1:]
            if not tokens:
                continue
            if tokens[0] == "module":
                if len(tokens) < 2:
                    fail_input(f"{path}: module without a name")
                current = tokens[1]
                modules[current] = Counter()
                continue
            if current is None or tokens[0] in KEYWORDS:
                continue
            # cell [#(...)] name ( ... )
            position = 1
            if tokens[position:position + 2] == ["#", "("]:
                depth = 0
                for position in range(position + 1, len(tokens)):
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        break
                position += 1
            if position + 1 < len(tokens) and tokens[position + 1] == "(":
                modules[current][(tokens[0], bool(SPARE.match(tokens[position])))] += 1
            else:
                fail_input(f"{path}: cannot read the statement starting '{' '.join(tokens[:6])}' in {current}")
    return modules


def flatten(modules, top, macros):
    """(leaf cell type, spare) -> number of instances under top."""
    leaves = Counter()
    seen = set()

    def walk(name, factor, spare):
        if name in seen:
            fail_input(f"module {name} instantiates itself")
        seen.add(name)
        for (child, child_spare), count in modules[name].items():
            if child in modules and child not in macros:
                walk(child, factor * count, spare or child_spare)
            else:
                leaves[(child, spare or child_spare)] += factor * count
        seen.discard(name)

    walk(top, 1, False)
    return leaves


def vt_of(cell):
    match = VT.search(cell)
    return VT_NAME[match.group(1)] if match else "other"


def vt_shares(cells):
    by_vt = Counter()
    for cell, count in cells.items():
        by_vt[vt_of(cell)] += count
    return by_vt


def describe_vt(by_vt, total):
    return ", ".join(f"{vt} {by_vt[vt]} ({100.0 * by_vt[vt] / total:.1f}%)"
                     for vt in ("LVT", "RVT", "SLVT", "SRAM", "other") if by_vt[vt])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", nargs="+", help="structural Verilog")
    parser.add_argument("--approved", required=True, help="approved_cells.txt from scripts/cell_list.py")
    parser.add_argument("--top", help="top module (default: the one that no other module instantiates)")
    parser.add_argument("--macro", action="append", default=[],
                        help="a macro cell that may be instantiated; left out of the SLVT share")
    parser.add_argument("--slvt-max-pct", type=float, default=32.0,
                        help="largest SLVT share of the instances that serve the function")
    parser.add_argument("--spare-vt", default="LVT", help="the one flavour of every spare cell")
    args = parser.parse_args()

    try:
        approved = set(Path(args.approved).read_text().split())
    except OSError as error:
        fail_input(f"cannot read {args.approved}: {error.strerror}")
    if not approved:
        fail_input(f"{args.approved} is empty")
    macros = set(args.macro)

    modules = read_modules(args.netlist)
    if not modules:
        fail_input("no module found")
    if args.top:
        top = args.top
        if top not in modules:
            fail_input(f"no module {top}")
    else:
        used = {child for body in modules.values() for child, _ in body}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail_input(f"give --top; candidates: {' '.join(sorted(tops)) or 'none'}")
        top = tops[0]

    leaves = flatten(modules, top, macros)
    macro_count = sum(count for (cell, _), count in leaves.items() if cell in macros)
    cells = Counter({cell: count for (cell, spare), count in leaves.items() if cell not in macros and not spare})
    spares = Counter({cell: count for (cell, spare), count in leaves.items() if cell not in macros and spare})
    off_list = Counter({cell: count for cell, count in (cells + spares).items() if cell not in approved})

    by_vt = vt_shares(cells)
    total = sum(cells.values())
    slvt_pct = 100.0 * by_vt["SLVT"] / total if total else 0.0
    spare_vt = vt_shares(spares)
    spare_total = sum(spares.values())
    spare_off_vt = {cell: count for cell, count in spares.items() if vt_of(cell) != args.spare_vt}

    print(f"top {top}: {total} standard-cell instances serving the function, {spare_total} spare cells, "
          f"{macro_count} macro instances (macros are left out of the shares)")
    if total:
        print("by Vt: " + describe_vt(by_vt, total))
    if spare_total:
        print("spares by Vt: " + describe_vt(spare_vt, spare_total))

    failed = False
    if off_list:
        failed = True
        print(f"FAIL: {sum(off_list.values())} instances of {len(off_list)} cells off the approved list:")
        for cell, count in sorted(off_list.items()):
            print(f"  {cell} {count}")
    if spare_off_vt:
        failed = True
        print(f"FAIL: spare cells not {args.spare_vt}: {sum(spare_off_vt.values())}")
        for cell, count in sorted(spare_off_vt.items()):
            print(f"  {cell} {count}")
    if slvt_pct > args.slvt_max_pct:
        failed = True
        print(f"FAIL: SLVT share {slvt_pct:.1f}% is over {args.slvt_max_pct:g}%")
    if failed:
        sys.exit(1)
    print(f"PASS: every instance is on the list, SLVT share {slvt_pct:.1f}% (at most {args.slvt_max_pct:g}%)"
          + (f", every spare {args.spare_vt}" if spare_total else ""))


if __name__ == "__main__":
    main()
