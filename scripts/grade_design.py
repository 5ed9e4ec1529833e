#!/usr/bin/env python3
"""Writes the 1 GHz grade's design file (design_1ghz.json) from design.json.

The bench takes its default period from the design file's clocks, so the
grade's sign-off names a file whose clocks are the grade's and whose sources,
bench runs and everything else are design.json's. With --check the file
given as OUT must equal what would be written, and the script exits with 1
and names the first difference otherwise.
"""

import argparse
import copy
import json
import sys

PERIODS_NS = {"clk_core": 1.0, "clk_axi": 2.0, "clk_msg": 2.0}
FUNCTIONAL_SDC = {"constraints/tdisp_engine_func.sdc": "constraints/tdisp_engine_func_1ghz.sdc"}


def grade(design):
    graded = copy.deepcopy(design)
    ports = [clock["port"] for clock in graded["clocks"]]
    if sorted(ports) != sorted(PERIODS_NS):
        raise SystemExit(f"design file clocks {ports}, expected {sorted(PERIODS_NS)}")
    for clock in graded["clocks"]:
        clock["period_ns"] = PERIODS_NS[clock["port"]]
        clock["target_ns"] = PERIODS_NS[clock["port"]]
    sdc = graded["flow"]["sdc"]
    if not any(name in FUNCTIONAL_SDC for name in sdc):
        raise SystemExit(f"design file flow SDC {sdc} names no 900 MHz functional SDC")
    graded["flow"]["sdc"] = [FUNCTIONAL_SDC.get(name, name) for name in sdc]
    return graded


def text_of(design):
    return json.dumps(design, indent=2) + "\n"


def first_difference(expected, found):
    for number, (want, have) in enumerate(zip(expected.splitlines(), found.splitlines()), 1):
        if want != have:
            return f"line {number}: expected {want.strip()!r}, found {have.strip()!r}"
    return "the files differ in length"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="the 900 MHz design file, design.json")
    parser.add_argument("out", help="the grade's design file, design_1ghz.json")
    parser.add_argument("--check", action="store_true", help="compare OUT with what would be written")
    args = parser.parse_args()

    expected = text_of(grade(json.load(open(args.design))))
    if not args.check:
        with open(args.out, "w") as out:
            out.write(expected)
        return
    try:
        found = open(args.out).read()
    except OSError as error:
        print(f"FAIL: {args.out}: {error.strerror}")
        sys.exit(1)
    if found != expected:
        print(f"FAIL: {args.out} is not {args.design} at the 1 GHz grade's clocks: {first_difference(expected, found)}")
        sys.exit(1)
    print(f"{args.out} equals {args.design} at the 1 GHz grade's clocks")


if __name__ == "__main__":
    main()
