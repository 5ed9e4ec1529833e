#!/usr/bin/env python3
"""A copy of sign-off's report.json with one figure moved or dropped, for the read-back's bad cases."""

import json
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: edit_report.py REPORT COPY FIGURE (+NS | -NS | drop)")
    source, copy, figure, change = sys.argv[1:]
    with open(source) as handle:
        report = json.load(handle)
    figures = report["figures"]
    if figure not in figures:
        sys.exit(f"{source} has no figure {figure}")
    if change == "drop":
        del figures[figure]
    else:
        figures[figure] += float(change)
    with open(copy, "w") as handle:
        json.dump(report, handle, indent=1)


if __name__ == "__main__":
    main()
