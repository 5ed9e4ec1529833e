#!/usr/bin/env python3
"""Drop along the M9 straps between feed points, from sign-off's drop results.

Each strap is taken as a line of M9 alone, loaded by the currents of the V8
cuts under it (ir/NET.current.csv) and held at the supply at the feeds.
"""

import argparse
import collections
import csv
import sys

import numpy


def strap_loads(path):
    loads = collections.defaultdict(list)
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Node0 Layer"] == "M8" and row["Node1 Layer"] == "M9":
                x = round(float(row["Node1 X location"]), 2)
                loads[x].append((float(row["Node1 Y location"]), float(row["Current"])))
    return loads


def worst_drop(loads, feeds, ohms_per_um):
    """Largest drop along one strap and where it is."""
    nodes = sorted(set([y for y, _ in loads] + feeds))
    index = {y: k for k, y in enumerate(nodes)}
    conductance = numpy.zeros((len(nodes), len(nodes)))
    current = numpy.zeros(len(nodes))
    for low, high in zip(nodes, nodes[1:]):
        g = 1.0 / (ohms_per_um * (high - low))
        a, b = index[low], index[high]
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    for y, amps in loads:
        current[index[y]] -= amps
    fixed = {index[y] for y in feeds}
    free = [k for k in range(len(nodes)) if k not in fixed]
    volts = numpy.zeros(len(nodes))
    volts[free] = numpy.linalg.solve(conductance[numpy.ix_(free, free)], current[free])
    worst = int(volts.argmin())
    return -volts[worst], nodes[worst]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("currents", nargs="+", help="ir/NET.current.csv of a sign-off drop run")
    parser.add_argument("--spacing", type=float, action="append", required=True, help="feed spacing in um")
    parser.add_argument("--first", type=float, default=6.48, help="first feed, y in um")
    parser.add_argument("--last", type=float, default=127.45, help="strap end, y in um")
    parser.add_argument("--sheet", type=float, default=0.401, help="M9 ohm/sq")
    parser.add_argument("--width", type=float, default=0.8, help="strap width in um")
    parser.add_argument("--top", type=int, default=3, help="straps listed per spacing")
    args = parser.parse_args()

    straps = {}
    for path in args.currents:
        net = path.rsplit("/", 1)[-1].split(".")[0]
        for x, loads in strap_loads(path).items():
            straps[(net, x)] = loads
    if not straps:
        sys.exit("strap_drop: no V8 cuts under M9 in " + " ".join(args.currents))

    ohms_per_um = args.sheet / args.width
    for spacing in args.spacing:
        feeds = list(numpy.arange(args.first, args.last, spacing))
        results = []
        for (net, x), loads in straps.items():
            drop, y = worst_drop(loads, feeds, ohms_per_um)
            total = sum(amps for _, amps in loads)
            results.append((drop, net, x, y, total))
        results.sort(reverse=True)
        print(f"feeds {spacing:.2f} um apart from y = {args.first:.2f} um ({len(feeds)} a strap), "
              f"M9 {args.sheet} ohm/sq, {args.width} um wide")
        for drop, net, x, y, total in results[: args.top]:
            print(f"  {net} strap at x = {x:.2f} um: {drop * 1e3:.2f} mV at y = {y:.1f} um, {total * 1e3:.2f} mA")


if __name__ == "__main__":
    main()
