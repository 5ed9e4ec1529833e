#!/usr/bin/env python3
# V5.M6.AUX.2 markers of a sign-off DRC run by window, on the grid's cuts and the router's

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as kdb

# Cut layers of the window GDS (V1 to V7), whose extent places each window.
# Cuts are at most 32 nm, so the extent is the window's within a cut.
WINDOW_CUT_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0)]

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "R0": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x), "R90": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y), "R180": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "R270": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "MY": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y), "MX": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "MXR90": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x), "MYR90": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not found:
        raise InputError(f"{path} has no {name} section")
    return found.group(2)


# Cut boxes on the cut layer, per via of the technology LEF, in DEF units
def read_lef_vias(path, layer, units):
    vias = {}
    text = read_text(path)
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        cuts = []
        current = None
        for statement in body.split(";"):
            fields = statement.split()
            if fields[:1] == ["LAYER"]:
                current = fields[1]
            elif fields[:1] == ["RECT"] and current == layer:
                x1, y1, x2, y2 = (round(float(value) * units) for value in fields[1:5])
                cuts.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if cuts:
            vias[name] = cuts
    return vias


# Cut boxes of the DEF's own vias: shapes, or a via rule's cut array
def read_def_vias(text, layer, path):
    vias = {}
    for statement in section(text, "VIAS", path).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 2:
            raise InputError(f"{path}: cannot read via '{statement.strip()[:80]}'")
        name = fields[1]
        cuts = []
        for cut_layer, corners in re.findall(r"\+\s*RECT\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", statement):
            if cut_layer == layer:
                x1, y1, x2, y2 = (int(value) for value in re.findall(r"-?\d+", corners))
                cuts.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if "VIARULE" in fields and layers and layers.group(2) == layer:
            values = {}
            for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ROWCOL", 2), ("ORIGIN", 2)):
                found = re.search(rf"\+\s*{key}((?:\s+-?\d+){{{count}}})", statement)
                if found:
                    values[key] = [int(value) for value in found.group(1).split()]
            if "CUTSIZE" not in values:
                raise InputError(f"{path}: via {name} has a rule but no CUTSIZE")
            width, height = values["CUTSIZE"]
            space_x, space_y = values.get("CUTSPACING", [0, 0])
            rows, columns = values.get("ROWCOL", [1, 1])
            origin_x, origin_y = values.get("ORIGIN", [0, 0])
            left = origin_x - (columns * width + (columns - 1) * space_x) // 2
            bottom = origin_y - (rows * height + (rows - 1) * space_y) // 2
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (width + space_x)
                    y = bottom + row * (height + space_y)
                    cuts.append((x, y, x + width, y + height))
        if cuts:
            vias[name] = cuts
    return vias


def place(cuts, x, y, orientation):
    turn = ORIENTATIONS[orientation]
    placed = []
    for x1, y1, x2, y2 in cuts:
        ax, ay = turn(x1, y1)
        bx, by = turn(x2, y2)
        placed.append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return placed


# Via placements of one net's wiring, as (via, x, y, orientation), and its
# wire segments on one layer. A path that goes on past a via changes layer,
# so its later segments are not taken.
def wiring_vias(tokens, vias, where, wire_layer):
    found = []
    segments = []
    index = 0
    count = len(tokens)
    point = None
    shapes = False
    layer = None
    while index < count:
        token = tokens[index]
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD") and index + 1 < count:
            layer = tokens[index + 1]
        if token in ("NEW", "+"):
            point = None
            following = tokens[index + 1] if index + 1 < count else ""
            if token == "+" and following == "VIA" and index + 2 < count and tokens[index + 2] in vias:
                raise InputError(f"{where}: '+ VIA {tokens[index + 2]}' placements are not read")
            shapes = token == "+" and following in ("RECT", "POLYGON", "VIA")
        elif token in ("RECT", "POLYGON"):
            shapes = True
        elif token == "(":
            end = index + 1
            while end < min(count, index + 6) and tokens[end] != ")":
                end += 1
            if end >= count or tokens[end] != ")":
                raise InputError(f"{where}: cannot read a point at '{' '.join(tokens[index:index + 6])}'")
            values = tokens[index + 1:end]
            if not shapes and len(values) in (2, 3):
                try:
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None and layer == wire_layer:
                        segments.append((min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
                    point = (x, y)
                except (TypeError, ValueError):
                    point = None
            index = end
        elif token in vias and point is not None and not shapes:
            orientation = "N"
            if index + 1 < count and tokens[index + 1] in ORIENTATIONS:
                orientation = tokens[index + 1]
                index += 1
            steps = [(0, 0)]
            if index + 7 < count and tokens[index + 1] == "DO" and tokens[index + 3] == "BY" \
                    and tokens[index + 5] == "STEP":
                columns, rows = int(tokens[index + 2]), int(tokens[index + 4])
                step_x, step_y = int(tokens[index + 6]), int(tokens[index + 7])
                steps = [(column * step_x, row * step_y) for row in range(rows) for column in range(columns)]
                index += 7
            for dx, dy in steps:
                found.append((token, point[0] + dx, point[1] + dy, orientation))
            layer = None
        index += 1
    return found, segments


# Die, macros and the cuts of both kinds of net
def read_def(path, tech_lef, layer, wire_layer, macro_sizes):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path} gives no distance units")
    units = int(units.group(1))
    lef_vias = read_lef_vias(tech_lef, layer, units)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1)) if die else []
    if len(points) < 2:
        raise InputError(f"{path} has no DIEAREA to read")
    xs = [int(x) for x, _ in points]
    ys = [int(y) for _, y in points]
    die = (min(xs), min(ys), max(xs), max(ys))

    vias = {name: cuts for name, cuts in lef_vias.items()}
    if re.search(r"^\s*VIAS\s+\d+\s*;", text, re.M):
        vias.update(read_def_vias(text, layer, path))
    if not vias:
        raise InputError(f"no via of the LEF or of {path} has a cut on {layer}")
    names = re.compile(r"(?<!\S)(" + "|".join(re.escape(name) for name in vias) + r")(?!\S)")

    macros = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[2] in macro_sizes:
            placement = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not placement:
                continue
            x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            width, height = (round(size * units) for size in macro_sizes[fields[2]])
            if orientation in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            macros.append((fields[1], (x, y, x + width, y + height)))

    cuts = []
    net_pins = {}
    for kind, name in (("grid", "SPECIALNETS"), ("router", "NETS")):
        if not re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M):
            continue
        for statement in section(text, name, path).split(";"):
            if kind == "router" and statement.strip():
                head = statement.split("+", 1)[0].split(None, 2)
                if len(head) > 1:
                    net_pins[head[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else "")
            if not names.search(statement):
                continue
            tokens = statement.split()
            if tokens[0] != "-" or len(tokens) < 2:
                raise InputError(f"{path}: cannot read net '{statement.strip()[:80]}'")
            net = tokens[1]
            use = re.search(r"\+\s*USE\s+(\S+)", statement)
            use = use.group(1) if use else "SIGNAL"
            placements, segments = wiring_vias(tokens, vias, f"{path}: net {net}", wire_layer)
            for via, x, y, orientation in placements:
                # Longest wire of the net through the via, -1 where none is.
                # The grid's pads are left out, as they are no wire runs.
                run = -1
                if kind == "router":
                    run = max([segment[2] - segment[0] + segment[3] - segment[1] for segment in segments
                               if segment[0] <= x <= segment[2] and segment[1] <= y <= segment[3]], default=-1)
                for box in place(vias[via], x, y, orientation):
                    cuts.append((box, kind, net, use, via, run))
    modules = net_modules(net_pins, {entry[2] for entry in cuts if entry[1] == "router"})
    cuts = [entry + (modules.get(entry[2], ""),) for entry in cuts]
    return units, die, macros, cuts


# Module of a net: the first path component of its cells, or the ports
# Synthesis flattened the logic, so most gates have no path. For a net of
# such gates we look through them, up to three nets away and around nets of
# more than 40 pins (clocks, resets, enables), and take the module met most.
def net_modules(net_pins, wanted):
    cell_nets = collections.defaultdict(list)
    for net, pins in net_pins.items():
        for cell, _ in pins:
            if cell != "PIN":
                cell_nets[cell].append(net)

    def named(nets):
        found = collections.Counter()
        for net in nets:
            for cell, pin in net_pins[net]:
                if cell == "PIN":
                    found["port " + re.sub(r"\[\d+\]$", "", pin)] += 1
                else:
                    path = re.match(r"([^\\/]+)\\?/", cell)
                    if path:
                        found[path.group(1)] += 1
        if not found:
            return ""
        top = max(found.values())
        return "+".join(sorted(module for module, count in found.items() if count == top))

    modules = {}
    for net in wanted:
        if net not in net_pins:
            continue
        module = named([net])
        frontier = [net]
        seen_nets = {net}
        seen_cells = set()
        depth = 0
        while not module and frontier and depth < 3:
            following = []
            for current in frontier:
                for cell, _ in net_pins[current]:
                    if cell == "PIN" or cell in seen_cells:
                        continue
                    seen_cells.add(cell)
                    for other in cell_nets[cell]:
                        if other not in seen_nets and len(net_pins[other]) <= 40:
                            seen_nets.add(other)
                            following.append(other)
            module = named(following)
            frontier = following
            depth += 1
        modules[net] = module or "(unnamed)"
    return modules


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Markers of one rule, in um
def read_violations(path, rule):
    markers = []
    others = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 5:
                raise ValueError
            x1, y1, x2, y2 = (float(value) for value in fields[1:])
        except ValueError:
            raise InputError(f"{path}:{number}: expected 'RULE x1 y1 x2 y2', found '{line.strip()[:80]}'")
        if x1 > x2 or y1 > y2:
            raise InputError(f"{path}:{number}: marker corners out of order: '{line.strip()}'")
        if fields[0] == rule:
            markers.append(((x1, y1, x2, y2), number))
        else:
            others += 1
    return markers, others


# Window files of the folder, each with its GDS and report
def find_windows(folder):
    numbers = collections.defaultdict(set)
    try:
        names = os.listdir(folder)
    except OSError as error:
        raise InputError(f"cannot list {folder}: {error.strerror}")
    for name in names:
        found = re.fullmatch(r"window(\d+)\.(gds|lyrdb|log)", name)
        if found:
            numbers[int(found.group(1))].add(found.group(2))
    if not numbers:
        raise InputError(f"{folder} holds no window files")
    for number in range(max(numbers) + 1):
        if number not in numbers:
            raise InputError(f"{folder}: window {number} is missing (windows 0 to {max(numbers)} expected)")
        for kind in ("gds", "lyrdb"):
            if kind not in numbers[number]:
                raise InputError(f"{folder}: window {number} has no window{number}.{kind}")
    return sorted(numbers)


def window_extent(path):
    options = kdb.LoadLayoutOptions()
    layer_map = kdb.LayerMap()
    for index, (layer, datatype) in enumerate(WINDOW_CUT_LAYERS):
        layer_map.map(kdb.LayerInfo(layer, datatype), index)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = kdb.Layout()
    try:
        layout.read(path, options)
    except Exception as error:
        raise InputError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells")
    box = kdb.DBox()
    for index in layout.layer_indexes():
        box += tops[0].dbbox_per_layer(index)
    if box.empty():
        raise InputError(f"{path} has no cut shapes to place the window by")
    return box


# Bounding boxes of one rule's items in a window's own report, in um
def report_items(path, rule):
    text = read_text(path)
    if "<report-database>" not in text:
        raise InputError(f"{path} is not a marker database")
    boxes = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        if f"<category>'{rule}'</category>" not in item:
            continue
        points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", " ".join(re.findall(r"<value>[^:<]*:\s*\(([^)]*)\)", item)))
        if not points:
            raise InputError(f"{path}: a {rule} item has no shape to read")
        xs = [float(x) for x, _ in points]
        ys = [float(y) for _, y in points]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def touches(box, tile):
    return box[0] <= tile[2] and box[2] >= tile[0] and box[1] <= tile[3] and box[3] >= tile[1]


def overlap(box, tile):
    width = min(box[2], tile[2]) - max(box[0], tile[0])
    height = min(box[3], tile[3]) - max(box[1], tile[1])
    return max(width, 0) * max(height, 0)


def main():
    parser = argparse.ArgumentParser(description="V5.M6.AUX.2 markers by window, on grid and router cuts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the DRC run checked")
    parser.add_argument("--drc", required=True, help="sign-off DRC folder (violations.txt and windowN files)")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the router's vias")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, once a file")
    parser.add_argument("--rule", default="V5.M6.AUX.2")
    parser.add_argument("--cut-layer", default="V5")
    parser.add_argument("--wire-layer", default="M6", help="layer above the cut, whose wire runs are measured")
    parser.add_argument("--hop", type=float, default=0.5, help="longest wire run counted as a hop, um")
    # Sign-off's windows are the tiles of an 18 x 13 grid of the die, each
    # written out with the shapes that reach within about 0.6 um of it.
    parser.add_argument("--columns", type=int, default=18, help="windows across the die")
    parser.add_argument("--rows", type=int, default=13, help="windows up the die")
    parser.add_argument("--border", type=float, default=0.6, help="window border beyond its tile, um")
    parser.add_argument("--top", type=int, default=15, help="nets to list")
    parser.add_argument("--other-draw", help="tiles of another draw as column/row, to count their cuts on this layout")
    parser.add_argument("--report", help="file for the full report (printed if not given)")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        report = run(arguments)
    except InputError as error:
        sys.exit(f"aux_markers: {error}")
    text = "\n".join(report) + "\n"
    if arguments.report:
        try:
            with open(arguments.report, "w") as target:
                target.write(text)
        except OSError as error:
            sys.exit(f"aux_markers: cannot write {arguments.report}: {error.strerror}")
        print("\n".join(line for line in report if line.startswith(("markers", "router", "grid", "draw"))))
        print(f"wrote {arguments.report} in {time.monotonic() - start:.1f} s")
    else:
        sys.stdout.write(text)


def run(arguments):
    folder = arguments.drc
    violations = os.path.join(folder, "violations.txt")
    markers, others = read_violations(violations, arguments.rule)
    numbers = find_windows(folder)

    # Layout
    sizes = read_macro_sizes(arguments.lef)
    units, die, macros, cuts = read_def(arguments.def_file, arguments.tech_lef, arguments.cut_layer,
                                        arguments.wire_layer, sizes)

    # Windows, as tiles of the die's grid
    tile_width = (die[2] - die[0]) / arguments.columns
    tile_height = (die[3] - die[1]) / arguments.rows
    # A cut that touches the border reaches up to its own size beyond it
    slack = arguments.border * units + 0.05 * units
    windows = []
    taken = {}
    for number in numbers:
        gds = os.path.join(folder, f"window{number}.gds")
        extent = window_extent(gds)
        box = (extent.left * units, extent.bottom * units, extent.right * units, extent.top * units)
        fits = []
        for column in range(arguments.columns):
            for row in range(arguments.rows):
                x1 = die[0] + column * tile_width
                y1 = die[1] + row * tile_height
                if x1 - slack <= box[0] and box[2] <= x1 + tile_width + slack \
                        and y1 - slack <= box[1] and box[3] <= y1 + tile_height + slack:
                    fits.append((column, row, (x1, y1, x1 + tile_width, y1 + tile_height)))
        if len(fits) != 1:
            raise InputError(f"{gds}: cut extent {extent} fits {len(fits)} of the {arguments.columns} x "
                             f"{arguments.rows} tiles with a {arguments.border} um border, not one")
        column, row, tile = fits[0]
        if (column, row) in taken:
            raise InputError(f"{gds}: tile {column}/{row} is also window {taken[(column, row)]}")
        taken[(column, row)] = number
        items = report_items(os.path.join(folder, f"window{number}.lyrdb"), arguments.rule)
        windows.append({"number": number, "column": column, "row": row, "tile": tile, "items": items})

    # Cuts by box, and a coarse grid of cut centres for markers that are not one cut
    by_box = collections.defaultdict(list)
    buckets = collections.defaultdict(list)
    for entry in cuts:
        box = entry[0]
        by_box[box].append(entry)
        buckets[((box[0] + box[2]) // 2 // units, (box[1] + box[3]) // 2 // units)].append(entry)

    def owners(box):
        if box in by_box:
            return by_box[box]
        found = []
        for bucket_x in range(box[0] // units, box[2] // units + 1):
            for bucket_y in range(box[1] // units, box[3] // units + 1):
                for entry in buckets.get((bucket_x, bucket_y), []):
                    cx = (entry[0][0] + entry[0][2]) / 2
                    cy = (entry[0][1] + entry[0][3]) / 2
                    if box[0] <= cx <= box[2] and box[1] <= cy <= box[3]:
                        found.append(entry)
        return found

    def over_macro(box):
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return any(m[0] <= cx <= m[2] and m[1] <= cy <= m[3] for _, m in macros)

    # Markers
    hop_limit = round(arguments.hop * units)
    kinds = collections.Counter()
    by_via = collections.Counter()
    by_net = collections.Counter()
    by_module = collections.Counter()
    nets = {}
    net_windows = collections.defaultdict(set)
    unmatched = []
    assigned = []
    for (x1, y1, x2, y2), number in markers:
        box = (round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units))
        homes = [window for window in windows if touches(box, window["tile"])]
        if not homes:
            raise InputError(f"{violations}:{number}: marker at ({x1}, {y1}) um lies in none of the "
                             f"{len(windows)} windows' tiles, so a window is missing or the grid is wrong")
        found = owners(box)
        kind_set = {entry[1] for entry in found}
        module = None
        hop = False
        if not found:
            kind = "unmatched"
            unmatched.append((x1, y1, x2, y2))
        elif len(kind_set) > 1:
            kind = "both"
        elif kind_set == {"grid"}:
            kind = "grid"
        else:
            kind = "router clock" if found[0][3] == "CLOCK" else "router signal"
            module = found[0][6]
            hop = 0 <= found[0][5] <= hop_limit
            by_module[module] += 1
            for entry in {entry[2]: entry for entry in found}.values():
                by_net[entry[2]] += 1
                nets[entry[2]] = entry
                for window in homes:
                    net_windows[entry[2]].add(window["number"])
        if found:
            by_via[found[0][4]] += 1
        macro = over_macro(box)
        kinds[(kind, macro)] += 1
        assigned.append((kind, module, hop, homes))

    if markers and len(unmatched) * 2 > len(markers):
        raise InputError(f"{len(unmatched)} of {len(markers)} markers match no {arguments.cut_layer} cut of "
                         f"{arguments.def_file}, so the DEF is not the layout that was checked")

    # Cuts per window and per tile of the die
    router_cuts = [entry for entry in cuts if entry[1] == "router"]
    grid_cuts = [entry for entry in cuts if entry[1] == "grid"]
    drawn_cuts = collections.Counter()
    for entry in cuts:
        if any(touches(entry[0], window["tile"]) for window in windows):
            drawn_cuts[entry[4]] += 1
    for window in windows:
        tile = window["tile"]
        window["router_cuts"] = sum(1 for entry in router_cuts if touches(entry[0], tile))
        window["grid_cuts"] = sum(1 for entry in grid_cuts if touches(entry[0], tile))
        window["macro_share"] = sum(overlap(box, tile) for _, box in macros) / (tile_width * tile_height)
        window["counts"] = collections.Counter()
        window["modules"] = collections.Counter()
    for kind, module, hop, homes in assigned:
        for window in homes:
            window["counts"][kind] += 1
            window["counts"]["hop"] += hop
            if module:
                window["modules"][module] += 1
    per_tile = collections.Counter()
    for entry in router_cuts:
        column = min(int(((entry[0][0] + entry[0][2]) / 2 - die[0]) // tile_width), arguments.columns - 1)
        row = min(int(((entry[0][1] + entry[0][3]) / 2 - die[1]) // tile_height), arguments.rows - 1)
        per_tile[(column, row)] += 1

    # Summary
    lines = []
    router_markers = sum(count for (kind, _), count in kinds.items() if kind.startswith("router"))
    grid_markers = sum(count for (kind, _), count in kinds.items() if kind == "grid")
    both_markers = sum(count for (kind, _), count in kinds.items() if kind == "both")
    lines.append(f"markers: {len(markers)} {arguments.rule} in {violations} ({others} of other rules); "
                 f"{router_markers} on router cuts, {grid_markers} on grid cuts, "
                 f"{both_markers} on both, {len(unmatched)} on none")
    own = sum(1 for window in windows for box in window["items"]
              if touches([value * units for value in box], window["tile"]))
    lines.append(f"markers: {sum(len(window['items']) for window in windows)} {arguments.rule} items in the "
                 f"{len(windows)} window reports, {own} of them on their own tile and the rest in its border")
    macro_router = sum(1 for entry in router_cuts if over_macro(entry[0]))
    lines.append(f"router: {len(router_cuts)} {arguments.cut_layer} cuts in the die, {macro_router} of them over "
                 f"macros; {sum(w['router_cuts'] for w in windows)} in the drawn windows' tiles")
    grid_vias = collections.Counter(entry[4] for entry in grid_cuts)
    lines.append(f"grid: {len(grid_cuts)} {arguments.cut_layer} cuts in the die ("
                 + ", ".join(f"{count} {via}" for via, count in grid_vias.most_common())
                 + f"); {sum(w['grid_cuts'] for w in windows)} in the drawn windows' tiles")
    tiles = arguments.columns * arguments.rows
    drawn = sum(w["router_cuts"] for w in windows)
    average = len(router_cuts) * len(windows) / tiles
    lines.append(f"draw: {len(windows)} of {tiles} windows hold {drawn} router cuts, "
                 f"{drawn / average if average else 0:.2f} times the die's average ({average:.0f})")
    if arguments.other_draw:
        other = []
        for text in arguments.other_draw.replace(",", " ").split():
            found = re.fullmatch(r"(\d+)/(\d+)", text)
            if not found or int(found.group(1)) >= arguments.columns or int(found.group(2)) >= arguments.rows:
                raise InputError(f"--other-draw: '{text}' is not a column/row of the {arguments.columns} x "
                                 f"{arguments.rows} tiles")
            column, row = int(found.group(1)), int(found.group(2))
            x1, y1 = die[0] + column * tile_width, die[1] + row * tile_height
            other.append((x1, y1, x1 + tile_width, y1 + tile_height))
        counts = collections.Counter(entry[4] for entry in cuts if any(touches(entry[0], tile) for tile in other))
        lines.append(f"draw: the other draw's {len(other)} tiles hold "
                     + ", ".join(f"{count} {via}" for via, count in counts.most_common())
                     + f" cuts on this layout")
    lines.append("")

    lines.append("Markers by kind, over the macros or in the core")
    lines.append(f"  {'kind':<16}{'macros':>8}{'core':>8}")
    for kind in ("router signal", "router clock", "grid", "both", "unmatched"):
        if kinds[(kind, True)] or kinds[(kind, False)]:
            lines.append(f"  {kind:<16}{kinds[(kind, True)]:>8}{kinds[(kind, False)]:>8}")
    lines.append("")

    lines.append("Markers by via, against the via's cuts in the drawn tiles")
    lines.append(f"  {'via':<24}{'cuts':>8}{'markers':>9}{'per cut':>9}")
    for via, count in drawn_cuts.most_common():
        lines.append(f"  {via:<24}{count:>8}{by_via[via]:>9}{by_via[via] / count:>9.3f}")
    lines.append("")

    limits = [(f"hop, up to {arguments.hop:g} um", hop_limit), ("up to 2 um", 2 * units),
              ("up to 10 um", 10 * units), ("longer", None)]

    def run_class(run):
        if run < 0:
            return f"no {arguments.wire_layer} wire"
        for label, limit in limits:
            if limit is None or run <= limit:
                return label

    in_draw = [any(touches(entry[0], window["tile"]) for window in windows) for entry in router_cuts]
    classes = collections.Counter()
    for entry, drawn_cut in zip(router_cuts, in_draw):
        label = run_class(entry[5])
        classes[(label, "die")] += 1
        classes[(label, "macros")] += over_macro(entry[0])
        classes[(label, "drawn")] += drawn_cut
    lines.append(f"Router cuts by the longest {arguments.wire_layer} wire of their net through them")
    lines.append(f"  {'wire':<22}{'die':>8}{'macros':>8}{'drawn':>8}")
    for label in [label for label, _ in limits] + [f"no {arguments.wire_layer} wire"]:
        if classes[(label, "die")]:
            lines.append(f"  {label:<22}{classes[(label, 'die')]:>8}{classes[(label, 'macros')]:>8}"
                         f"{classes[(label, 'drawn')]:>8}")
    lines.append("")

    lines.append("Windows, by router markers (a marker on a shared tile edge counts in both)")
    lines.append(f"  {'window':>6} {'tile':>6} {'x um':>15} {'y um':>15} {'macro':>6} {'cuts':>6} "
                 f"{'router':>7} {'clock':>6} {'hops':>5} {'per cut':>8} {'grid':>5} {'report':>7}  main module of the nets")
    for window in sorted(windows, key=lambda w: (-(w["counts"]["router signal"] + w["counts"]["router clock"]),
                                                 w["number"])):
        tile = window["tile"]
        router = window["counts"]["router signal"] + window["counts"]["router clock"]
        ratio = f"{router / window['router_cuts']:.3f}" if window["router_cuts"] else "-"
        main_module = ""
        if window["modules"]:
            module, count = window["modules"].most_common(1)[0]
            main_module = f"{module} {count * 100 / router:.0f}%"
        lines.append(f"  {window['number']:>6} {window['column']:>3}/{window['row']:<2} "
                     f"{tile[0] / units:>7.2f}-{tile[2] / units:<7.2f} {tile[1] / units:>7.2f}-{tile[3] / units:<7.2f} "
                     f"{window['macro_share'] * 100:>5.0f}% {window['router_cuts']:>6} {router:>7} "
                     f"{window['counts']['router clock']:>6} "
                     f"{window['counts']['hop'] * 100 / router if router else 0:>4.0f}% {ratio:>8} {window['counts']['grid']:>5} "
                     f"{len(window['items']):>7}  {main_module}")
    lines.append("")

    # Drawn tiles are starred, north up
    lines.append(f"Router cuts per tile of the die, by centre (* drawn), column 0 at the west")
    drawn_tiles = {(window["column"], window["row"]) for window in windows}
    for row in range(arguments.rows - 1, -1, -1):
        cells = [f"{per_tile[(column, row)]:>4}{'*' if (column, row) in drawn_tiles else ' '}"
                 for column in range(arguments.columns)]
        lines.append(f"  {row:>3} " + "".join(cells))
    lines.append("      " + "".join(f"{column:>4} " for column in range(arguments.columns)))
    lines.append("")

    lines.append("Router markers by the modules of the net's cells")
    lines.append(f"  {'markers':>7}  module")
    for module, count in by_module.most_common(arguments.top):
        lines.append(f"  {count:>7}  {module}")
    lines.append("")

    lines.append(f"Nets with the most router markers (of {len(by_net)} nets)")
    lines.append(f"  {'markers':>7} {'class':<7} {'windows':>7}  net (modules)")
    for net, count in by_net.most_common(arguments.top):
        lines.append(f"  {count:>7} {nets[net][3].lower():<7} {len(net_windows[net]):>7}  {net} ({nets[net][6]})")
    if unmatched:
        lines.append("")
        lines.append(f"Markers on no {arguments.cut_layer} cut of the DEF (first 10)")
        for box in unmatched[:10]:
            lines.append("  " + " ".join(f"{value:.4f}" for value in box))
    return lines


if __name__ == "__main__":
    main()
