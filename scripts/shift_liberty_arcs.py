#!/usr/bin/env python3
"""Copy of a Liberty view with the delay tables of some timing arcs shifted, for the read-back's bad cases."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


def shift_values(lines, shift):
    """Add shift to every number of the values statement in lines."""
    text = "".join(lines)
    start = text.index("values")
    end = text.index(";", start)
    body = NUMBER.sub(lambda match: f"{float(match.group()) + shift:.6g}", text[start + len("values"):end])
    return [text[:start + len("values")] + body + text[end:]]


def shifted_arc(lines, clock, kind, tables, shift):
    """The lines of one timing group, shifted where it is an arc of kind from clock."""
    text = "".join(lines)
    related = re.search(r'related_pin\s*:\s*"?([^";\s]+)', text)
    timing_type = re.search(r"timing_type\s*:\s*\"?(\w+)", text)
    if not related or related.group(1) != clock or not timing_type or timing_type.group(1) != kind:
        return lines, False
    out = []
    table = None
    depth = 0
    for line in lines:
        if table is None:
            match = re.match(r"\s*(\w+)\s*\(", line)
            if match and match.group(1) in tables and "{" in line:
                table = []
                depth = 0
        if table is not None:
            table.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                out.extend(shift_values(table, shift) if any("values" in part for part in table) else table)
                table = None
            continue
        out.append(line)
    return out, True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock", required=True, help="related_pin of the arcs")
    parser.add_argument("--type", required=True, help="timing_type of the arcs, such as rising_edge or setup_rising")
    parser.add_argument("--tables", default="cell_rise,cell_fall", help="tables to shift")
    parser.add_argument("--ps", type=float, required=True, help="shift in ps")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()
    unit = re.search(r'time_unit\s*:\s*"?(\w+)', "".join(lines[:200]))
    if not unit or unit.group(1) not in UNITS:
        sys.exit(f"{arguments.source}: time_unit not understood")
    shift = arguments.ps / UNITS[unit.group(1)]
    tables = set(arguments.tables.split(","))

    out = []
    arc = None
    depth = 0
    count = 0
    for line in lines:
        if arc is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            arc = []
            depth = 0
        if arc is None:
            out.append(line)
            continue
        arc.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            shifted, matched = shifted_arc(arc, arguments.clock, arguments.type, tables, shift)
            out.extend(shifted)
            count += matched
            arc = None
    if arc is not None:
        sys.exit(f"{arguments.source}: a timing group is not closed")
    if not count:
        sys.exit(f"{arguments.source}: no {arguments.type} arc related to {arguments.clock}")
    with open(arguments.target, "w") as handle:
        handle.writelines(out)
    print(f"{arguments.target}: {count} {arguments.type} arcs of {arguments.clock} shifted by {arguments.ps:+g} ps")


main()
