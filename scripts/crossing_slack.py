#!/usr/bin/env python3
# Worst slack between clk_core and clk_axi registers, per mode, corner and check, from sign-off's timing
import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
DIRECTIONS = {("clk_core", "clk_axi"): "core to axi", ("clk_axi", "clk_core"): "axi to core"}


def instance(pin):
    return pin.rsplit("/", 1)[0]


def worst_crossings(path):
    clocks = {}
    slacks = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clocks[instance(fields[2])] = fields[1]
            elif fields[0] == "slack":
                slacks.append(fields)
    if not clocks or not slacks:
        sys.exit(f"{path}: no clock sinks or no slack rows")

    worst = {}
    for fields in slacks:
        check, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
        direction = DIRECTIONS.get((clocks.get(instance(start)), clocks.get(instance(end))))
        if direction is None:
            continue
        key = (check, direction)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start, end)
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossing_slack.py SIGNOFF_OUT/timing")
    print("mode\tcorner\tcheck\tdirection\tslack_ps\tstart\tend")
    for mode in MODES:
        for corner in CORNERS:
            worst = worst_crossings(os.path.join(sys.argv[1], mode, corner, "sta.tsv"))
            for check in ("setup", "hold"):
                for direction in DIRECTIONS.values():
                    if (check, direction) not in worst:
                        sys.exit(f"{mode} {corner}: no {check} path {direction}")
                    slack, start, end = worst[(check, direction)]
                    print(f"{mode}\t{corner}\t{check}\t{direction}\t{slack * 1000:+.1f}\t{start}\t{end}")


main()
