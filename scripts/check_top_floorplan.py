#!/usr/bin/env python3
"""Top floorplan check"""

import argparse
import glob
import math
import os
import re
import sys

import spares

CHANNEL_CAP = 12.0

# Half the M7 strap, half an M5 pin and 0.1 um for the via stack that each strap drops to the spine's rails
STRAP_KEEP = 0.384
TOP_LAYER = 7
SLICE_LAYER = 6
TOLERANCE = 0.002
ROW_COUNTS = (5, 3)
ROW_ORIENTATIONS = ("N", "FS")
SLICE_MASTER = "ifu_slice"
PASS_THROUGH = ("BUF", "HB", "INV")
ENGINE_PORTS = re.compile(r"(issue|redirect|release)_")
CORNER_PORTS = re.compile(r"fill_|clk_core$")
LEG_END_PORTS = re.compile(r"launch_|csr_|scan_|(clk_reg|rst_reg_n|rst_core_n|test_mode)$")
FIGURES = ("die_width", "die_height", "notch_x", "notch_y", "south_y", "north_y", "slice_width", "slice_height", "spine")
SHOWN = 12

passed = []
failed = []
skipped = []


class ParseError(Exception):
    pass


def report(title, problems, summary):
    for problem in problems[:SHOWN]:
        print("FAIL %s: %s" % (title, problem))
    if len(problems) > SHOWN:
        print("FAIL %s: and %d more" % (title, len(problems) - SHOWN))
    if problems:
        failed.append(title)
        print("FAIL %s: %d problem%s" % (title, len(problems), "" if len(problems) == 1 else "s"))
    else:
        passed.append(title)
        print("PASS %s: %s" % (title, summary))


def plain(name):
    return name.replace("\\", "")


def metal_level(layer):
    match = re.match(r"([MV])(\d+)$", layer)
    if not match:
        return None
    return int(match.group(2)) + (1 if match.group(1) == "V" else 0)


def overlaps(box, other):
    return (box[0] < other[2] - TOLERANCE and other[0] < box[2] - TOLERANCE
            and box[1] < other[3] - TOLERANCE and other[1] < box[3] - TOLERANCE)


# Orientation of a shape about its own origin
def orient_point(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def orient_box(box, orientation):
    x0, y0 = orient_point(box[0], box[1], orientation)
    x1, y1 = orient_point(box[2], box[3], orientation)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def place_box(box, size, location, orientation):
    outline = orient_box((0.0, 0.0) + size, orientation)
    shape = orient_box(box, orientation)
    dx = location[0] - outline[0]
    dy = location[1] - outline[1]
    return (shape[0] + dx, shape[1] + dy, shape[2] + dx, shape[3] + dy)


# LEF reading
def read_lef(path, sizes, sites, vias, pins=None):
    if not os.path.isfile(path):
        raise ParseError("no LEF at %s" % path)
    macro = via = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
                for line in lef:
                    words = line.split()
                    if words[:1] == ["SIZE"]:
                        sites[site] = (float(words[1]), float(words[3]))
                    if words[:1] == ["END"]:
                        break
            elif words[0] == "VIA" and len(words) > 1 and macro is None:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER":
                vias[via].add(words[1].rstrip(";"))
            elif via and words == ["END", via]:
                via = None
            elif macro and words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro == SLICE_MASTER and pins is not None and words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["SIGNAL", []]
            elif pin and words[0] == "USE":
                pins[pin][0] = words[1].rstrip(";")
            elif pin and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif pin and words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in re.sub(r"MASK \d+", "", " ".join(words[1:])).split()
                          if re.match(r"-?[\d.]+$", word)]
                if words[0] == "RECT" and len(values) != 4 or len(values) < 4:
                    raise ParseError("pin %s of %s has a shape that this check does not read: %s"
                                     % (pin, path, line.strip()))
                xs, ys = values[0::2], values[1::2]
                pins[pin][1].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif pin and words == ["END", pin]:
                pin = None
            elif macro and words == ["END", macro]:
                macro = None


# DEF reading
def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if not start:
        return None
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        raise ParseError("the %s section has no end" % name)
    return text[start.end():end]


def statements(body):
    return [part.split() for part in body.split(";") if part.strip().startswith("-")]


def number(token, last, units):
    return last if token == "*" else float(token) / units


# Wires and vias of one net as (layer, kind, box, width, via)
def read_wiring(words, start, special, units, name):
    shapes = []
    index = start
    layer = None
    width = 0.0
    point = None
    count = len(words)
    while index < count:
        word = words[index]
        if word == "+" and index + 1 < count:
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += 2 + (keyword == "SHIELD")
                layer, point, width = words[index], None, 0.0
                index += 1
                if special:
                    width = float(words[index]) / units
                    index += 1
                continue
            if keyword in ("SHAPE", "MASK", "STYLE") and layer:
                index += 3
                continue
            layer = None
            if keyword == "RECT" and special:
                values = words[index + 3:index + 11]
                box = (float(values[1]) / units, float(values[2]) / units, float(values[5]) / units, float(values[6]) / units)
                shapes.append((words[index + 2], "wire", box, 0.0, None))
                index += 11
            elif keyword == "POLYGON" and special:
                polygon_layer = words[index + 2]
                index += 3
                xs, ys = [], []
                while index < count and words[index] == "(":
                    xs.append(number(words[index + 1], xs[-1] if xs else None, units))
                    ys.append(number(words[index + 2], ys[-1] if ys else None, units))
                    index += 4
                shapes.append((polygon_layer, "wire", (min(xs), min(ys), max(xs), max(ys)), 0.0, None))
            elif keyword == "VIA" and special:
                via = words[index + 2]
                index += 3
                if words[index] != "(":
                    index += 1
                while index < count and words[index] == "(":
                    x = float(words[index + 1]) / units
                    y = float(words[index + 2]) / units
                    shapes.append((None, "via", (x, y, x, y), 0.0, via))
                    index += 4
            else:
                index += 2
            continue
        if word == "NEW":
            layer, point, width = words[index + 1], None, 0.0
            index += 2
            if special:
                width = float(words[index]) / units
                index += 1
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            x = number(words[index + 1], point[0] if point else None, units)
            y = number(words[index + 2], point[1] if point else None, units)
            if x is None or y is None:
                raise ParseError("net %s has a wire point with no point before it" % plain(name))
            if point:
                half = width / 2
                if abs(point[0] - x) < 1e-9:
                    box = (x - half, min(point[1], y), x + half, max(point[1], y))
                else:
                    box = (min(point[0], x), y - half, max(point[0], x), y + half)
                shapes.append((layer, "wire", box, width, None))
            point = (x, y)
            index = close + 1
        elif word == "RECT":
            values = [float(value) / units for value in words[index + 2:index + 6]]
            box = (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
            shapes.append((layer, "wire", box, 0.0, None))
            index += 7
        elif word == "VIRTUAL":
            point = (number(words[index + 2], point[0], units), number(words[index + 3], point[1], units))
            index += 5
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        else:
            if point is None:
                raise ParseError("net %s has via %s with no point" % (plain(name), word))
            shapes.append((layer, "via", (point[0], point[1], point[0], point[1]), 0.0, word))
            if index + 1 < count and re.match(r"[NSEWF]{1,2}$", words[index + 1]):
                index += 1
            index += 1
    return shapes


def read_def(path):
    if not os.path.isfile(path):
        raise ParseError("no DEF at %s" % path)
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( \S+ \S+ \) )+);", text, re.M)
    if not units or not die:
        raise ParseError("%s has no units or no DIEAREA" % path)
    units = float(units.group(1))
    design["die"] = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\( (\S+) (\S+) \)", die.group(1))]

    # Rows
    design["rows"] = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (\S+) (\S+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (\S+) (\S+))?)?", text, re.M):
        name, site, x, y, orientation, columns, lines, step_x, step_y = match.groups()
        design["rows"].append((name, site, float(x) / units, float(y) / units, orientation, int(columns or 1),
                               int(lines or 1), float(step_x or 0) / units, float(step_y or 0) / units))

    # Components
    body = section(text, "COMPONENTS")
    if body is None:
        raise ParseError("%s has no COMPONENTS" % path)
    design["components"] = {}
    for words in statements(body):
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        design["components"][words[1]] = (words[2], location)

    # Pins
    body = section(text, "PINS")
    if body is None:
        raise ParseError("%s has no PINS" % path)
    design["pins"] = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = plain(statement.split()[1])
        use = re.search(r"\+ USE (\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        ports = []
        for part in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", part)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                    r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", part):
                if not place:
                    ports.append((layer, None))
                    continue
                box = orient_box(tuple(float(value) / units for value in (x0, y0, x1, y1)), place.group(3))
                x = float(place.group(1)) / units
                y = float(place.group(2)) / units
                ports.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
        design["pins"][name] = (use.group(1) if use else "SIGNAL", net.group(1) if net else None, ports)

    # Vias of the design
    design["vias"] = {}
    body = section(text, "VIAS") or ""
    for words in statements(body):
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.add(words[index + 1])
        design["vias"][words[1]] = layers

    # Nets and special nets
    design["connections"] = {}
    design["wiring"] = []
    design["special"] = []
    for name, special in (("NETS", False), ("SPECIALNETS", True)):
        body = section(text, name)
        if body is None:
            if not special:
                raise ParseError("%s has no NETS" % path)
            continue
        for words in statements(body):
            net = words[1]
            index = 2
            connections = []
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index = words.index(")", index) + 1
            if not special:
                design["connections"][net] = connections
            shapes = read_wiring(words, index, special, units, net)
            (design["special"] if special else design["wiring"]).extend((net, shape) for shape in shapes)
    return design


def read_figures(path):
    figures = {}
    if not os.path.isfile(path):
        raise ParseError("no floorplan figures at %s" % path)
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ParseError("%s lacks %s" % (path, ", ".join(missing)))
    return figures


# Notch as the die's bounding box less the polygon
def inside(polygon, x, y):
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def notch_boxes(polygon):
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    boxes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not inside(polygon, (x0 + x1) / 2, (y0 + y1) / 2):
                boxes.append((x0, y0, x1, y1))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Floorplan check of the brail_ifu top")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--slice-lef", default="build/ifu_slice/ifu_slice.lef")
    parser.add_argument("--figures", default="build/brail_ifu/floorplan.vars")
    parser.add_argument("--spare-plan", help="the flow's spare plan, for a placed DEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef"))
    args = parser.parse_args()

    # Read the kit, the slice abstract, the figures and the DEF
    sizes, sites, vias, slice_pins = {}, {}, {}, {}
    cell_lefs = sorted(glob.glob(os.path.join(args.platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    tech_lefs = glob.glob(os.path.join(args.platform, "asap7_tech_*.lef"))
    if not cell_lefs or len(tech_lefs) != 1:
        raise ParseError("no ASAP7 cell or technology LEF in %s" % args.platform)
    for path in tech_lefs + cell_lefs:
        read_lef(path, sizes, sites, vias)
    print("Reading %s" % args.slice_lef)
    read_lef(args.slice_lef, sizes, sites, vias, slice_pins)
    if SLICE_MASTER not in sizes or not slice_pins:
        raise ParseError("%s holds no %s macro with pins" % (args.slice_lef, SLICE_MASTER))
    slice_size = sizes[SLICE_MASTER]
    print("Reading %s" % args.figures)
    figures = read_figures(args.figures)
    print("Reading %s" % args.def_path)
    design = read_def(args.def_path)
    vias.update(design["vias"])
    components = design["components"]
    print("  %d components, %d pins, %d nets, %d wire shapes, %d special shapes"
          % (len(components), len(design["pins"]), len(design["connections"]), len(design["wiring"]),
             len(design["special"])))

    # Collect the slices by row
    slices = {}
    for name, (master, location) in components.items():
        if master == SLICE_MASTER:
            if location is None:
                raise ParseError("slice %s is not placed" % plain(name))
            width, height = slice_size if location[2] in ("N", "S", "FN", "FS") else slice_size[::-1]
            slices[name] = (location[0], location[1], location[0] + width, location[1] + height, location[2])
    if not slices:
        raise ParseError("%s holds no %s instance" % (args.def_path, SLICE_MASTER))
    row_heights = sorted({round(box[1], 3) for box in slices.values()})
    rows = [sorted((name for name, box in slices.items() if round(box[1], 3) == height),
                   key=lambda name: slices[name][0]) for height in row_heights]
    label = {name: "S%s" % re.search(r"(\d+)", plain(name)).group(1) if re.search(r"\d", name) else plain(name)
             for name in slices}
    print("Slices: %s" % "; ".join("row %d at y %.3f um: %s" % (index, row_heights[index],
                                                                 " ".join(label[name] for name in row))
                                   for index, row in enumerate(rows)))

    # Die, notch and figures
    print("Checking the die outline against the floorplan figures")
    problems = []
    polygon = design["die"]
    if len(polygon) == 2:
        polygon = [polygon[0], (polygon[0][0], polygon[1][1]), polygon[1], (polygon[1][0], polygon[0][1])]
    die = (min(x for x, _ in polygon), min(y for _, y in polygon), max(x for x, _ in polygon), max(y for _, y in polygon))
    notch = notch_boxes(polygon)
    if not notch:
        raise ParseError("the DIEAREA of %s is a rectangle, with no notch" % args.def_path)
    notch_box = (min(box[0] for box in notch), min(box[1] for box in notch),
                 max(box[2] for box in notch), max(box[3] for box in notch))
    print("  die %.3f x %.3f um, notch (%.3f %.3f) to (%.3f %.3f)" % ((die[2], die[3]) + notch_box))
    expected = {"die_width": die[2] - die[0], "die_height": die[3] - die[1], "notch_x": notch_box[0],
                "notch_y": notch_box[1], "slice_width": slice_size[0], "slice_height": slice_size[1]}
    if len(rows) == 2:
        expected.update(south_y=row_heights[0], north_y=row_heights[1],
                        spine=row_heights[1] - row_heights[0] - slice_size[1])
    for name, value in expected.items():
        if abs(value - figures[name]) > TOLERANCE:
            problems.append("%s is %.3f um in the layout and %.3f um in the figures" % (name, value, figures[name]))
    if len(notch) != 1 or notch_box[2:] != die[2:]:
        problems.append("the notch is not one rectangle at the die's north-east corner")
    report("figures", problems, "die, notch, slice outline and slice rows agree with %s" % args.figures)

    # Channels between neighbouring slices
    print("Checking channels between slices, cap %.1f um" % CHANNEL_CAP)
    problems = []
    gaps = []
    if [len(row) for row in rows] != list(ROW_COUNTS):
        problems.append("rows of %s slices, the floorplan has rows of %s"
                        % ("+".join(str(len(row)) for row in rows), "+".join(str(count) for count in ROW_COUNTS)))
    for row in rows:
        for left, right in zip(row, row[1:]):
            gaps.append((label[left], label[right], "beside", slices[right][0] - slices[left][2]))
    for lower, upper in zip(rows, rows[1:]):
        for top in upper:
            for bottom in lower:
                if slices[top][0] < slices[bottom][2] - TOLERANCE and slices[bottom][0] < slices[top][2] - TOLERANCE:
                    gaps.append((label[bottom], label[top], "across the spine", slices[top][1] - slices[bottom][3]))
    for first, second, kind, gap in gaps:
        print("  %s to %s %s: %.3f um" % (first, second, kind, gap))
        if gap > CHANNEL_CAP + 1e-6:
            problems.append("%s to %s %s is %.3f um, over the %.1f um cap" % (first, second, kind, gap, CHANNEL_CAP))
        if gap <= 1e-6:
            problems.append("%s and %s %s leave no channel (%.3f um)" % (first, second, kind, gap))
    names = sorted(slices)
    neighbours = {(first, second) for first, second, _, gap in gaps if gap <= 1e-6}
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            pair = tuple(sorted((label[name], label[other])))
            if overlaps(slices[name], slices[other]) and pair not in neighbours:
                problems.append("%s overlaps %s" % pair)
    if not gaps:
        problems.append("no neighbouring slices found")
    report("channels", problems, "%d channels from %.3f to %.3f um" % (
        len(gaps), min(gap[3] for gap in gaps), max(gap[3] for gap in gaps)) if gaps else "")

    # Slice orientations
    print("Checking slice orientations")
    problems = []
    for index, row in enumerate(rows):
        want = ROW_ORIENTATIONS[index] if index < len(ROW_ORIENTATIONS) else None
        for name in row:
            print("  %s row %d %s" % (label[name], index, slices[name][4]))
            if slices[name][4] != want:
                problems.append("%s in row %d stands %s, not %s" % (label[name], index, slices[name][4], want))
    report("orientations", problems, "row 0 in N (R0), row 1 in FS (MX)")

    # Nothing in the notch
    print("Checking that the notch is empty")
    problems = []
    counts = {"components": 0, "rows": 0, "wires": 0, "special wires": 0}
    for name, (master, location) in components.items():
        if location is None:
            continue
        if master not in sizes:
            problems.append("master %s of %s has no LEF size" % (master, plain(name)))
            continue
        box = place_box((0.0, 0.0) + sizes[master], sizes[master], location[:2], location[2])
        if overlaps(box, notch_box) and any(overlaps(box, part) for part in notch):
            counts["components"] += 1
            problems.append("component %s (%s) lies in the notch" % (plain(name), master))
    for name, site, x, y, orientation, columns, lines, step_x, step_y in design["rows"]:
        if site not in sites:
            problems.append("row %s has site %s with no LEF size" % (name, site))
            continue
        width, height = sites[site] if orientation in ("N", "S", "FN", "FS") else sites[site][::-1]
        box = (x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height)
        if any(overlaps(box, part) for part in notch):
            counts["rows"] += 1
            problems.append("row %s reaches into the notch" % name)
    for kind, shapes in (("wires", design["wiring"]), ("special wires", design["special"])):
        for net, (layer, shape, box, _, via) in shapes:
            if overlaps(box, notch_box) and any(overlaps(box, part) for part in notch):
                counts[kind] += 1
                what = "via %s" % via if via else "%s wire" % layer
                problems.append("%s of net %s lies in the notch at (%.3f %.3f)" % (what, plain(net), box[0], box[1]))
    print("  in the notch: %s" % ", ".join("%s %d" % (kind, count) for kind, count in counts.items()))
    report("notch", problems, "no component, row, wire or special wire in the notch")

    # Pin sides by interface
    print("Checking port sides")
    problems = []
    instance_nets = {}
    for net, connections in design["connections"].items():
        for instance, pin in connections:
            instance_nets.setdefault(instance, []).append((pin, net))
    port_net = {plain(pin): net for net, connections in design["connections"].items()
                for instance, pin in connections if instance == "PIN"}
    by_index = {int(re.search(r"(\d+)", plain(name)).group(1)): name for name in slices if re.search(r"\d", name)}
    engine_names = [name for name, (use, _, _) in design["pins"].items()
                    if use not in ("POWER", "GROUND") and ENGINE_PORTS.match(name)]

    def slice_of(port):
        found = set()
        pending = [(port_net.get(port), 0)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if net is None or net in seen or depth > 8:
                continue
            seen.add(net)
            for instance, pin in design["connections"].get(net, []):
                master = components.get(instance, ("",))[0]
                if master == SLICE_MASTER:
                    found.add(instance)
                elif master.startswith(PASS_THROUGH):
                    pending.extend((other, depth + 1) for other_pin, other in instance_nets[instance] if other_pin != pin)
        if found:
            return found, "net"
        bus = re.match(r"(\w+)\[(\d+)\]$", port)
        name, bit = (bus.group(1), int(bus.group(2))) if bus else (port, 0)
        width = len([other for other in engine_names if re.match(re.escape(name) + r"(\[|$)", other)])
        index = bit // max(1, width // 8)
        return ({by_index[index]} if index in by_index else set()), "bus index"

    tally = {"engine": 0, "corner": 0, "leg end": 0, "by bus index": 0}
    for name, (use, _, ports) in sorted(design["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        shapes = [box for _, box in ports if box]
        if not shapes:
            problems.append("port %s is not placed" % name)
            continue
        box = (min(s[0] for s in shapes), min(s[1] for s in shapes), max(s[2] for s in shapes), max(s[3] for s in shapes))
        if ENGINE_PORTS.match(name):
            targets, how = slice_of(name)
            if len(targets) != 1:
                problems.append("port %s reaches %d slices" % (name, len(targets)))
                continue
            target = targets.pop()
            row = 0 if target in rows[0] else 1
            edge_ok = abs(box[1] - die[1]) <= TOLERANCE if row == 0 else abs(box[3] - die[3]) <= TOLERANCE
            span = slices[target]
            if not edge_ok or box[0] < span[0] - TOLERANCE or box[2] > span[2] + TOLERANCE:
                problems.append("port %s at (%.3f %.3f) is not on the %s edge within %s (x %.3f to %.3f)" % (
                    name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, "south" if row == 0 else "north",
                    label[target], span[0], span[2]))
            tally["engine"] += 1
            tally["by bus index"] += how == "bus index"
        elif CORNER_PORTS.match(name):
            if abs(box[3] - notch_box[1]) > TOLERANCE or box[0] < notch_box[0] - TOLERANCE or box[2] > notch_box[2] + TOLERANCE:
                problems.append("port %s at (%.3f %.3f) is not on the notch's lower edge" % (
                    name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            tally["corner"] += 1
        elif LEG_END_PORTS.match(name):
            if abs(box[3] - die[3]) > TOLERANCE or box[0] < die[0] - TOLERANCE or box[2] > notch_box[0] + TOLERANCE:
                problems.append("port %s at (%.3f %.3f) is not on the north edge west of the notch" % (
                    name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            tally["leg end"] += 1
        else:
            problems.append("port %s belongs to no interface of the floorplan" % name)
    print("  %d engine ports (%d found by bus index), %d at the inner corner, %d at the short leg's end"
          % (tally["engine"], tally["by bus index"], tally["corner"], tally["leg end"]))
    report("pin sides", problems, "%d ports on their interface's edge" % (tally["engine"] + tally["corner"] + tally["leg end"]))

    # Routing layers of the top and of the slice pins
    print("Checking routing layers, top to M%d and slice pins to M%d" % (TOP_LAYER, SLICE_LAYER))
    problems = []
    highest = 0
    for name, (use, _, ports) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        for layer, _ in ports:
            level = metal_level(layer)
            if level is None or level > TOP_LAYER:
                problems.append("top port %s is on %s" % (name, layer))
            highest = max(highest, level or 99)
    for net, (layer, shape, _, _, via) in design["wiring"]:
        layers = [layer] if shape == "wire" else sorted(vias.get(via, ()))
        if not layers:
            problems.append("via %s of net %s has no definition" % (via, plain(net)))
        levels = [metal_level(each) for each in layers]
        if None in levels:
            problems.append("net %s uses a layer that this check does not know (%s)" % (plain(net), " ".join(layers)))
            continue
        highest = max([highest] + levels)
        if levels and max(levels) > TOP_LAYER:
            problems.append("net %s has %s reaching M%d" % (
                plain(net), "a wire" if shape == "wire" else "via " + via, max(levels)))
    slice_highest = 0
    for name, (use, shapes) in slice_pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not shapes:
            problems.append("slice pin %s has no shape" % name)
        for layer, _ in shapes:
            level = metal_level(layer)
            slice_highest = max(slice_highest, level or 99)
            if level is None or level > SLICE_LAYER:
                problems.append("slice pin %s is on %s" % (name, layer))
    print("  top signal ports and wiring reach M%d, slice signal pins reach M%d" % (highest, slice_highest))
    report("routing layers", problems, "top signal wires and ports within M1 to M%d, slice signal pins within M1 to M%d"
           % (TOP_LAYER, SLICE_LAYER))

    # M7 straps clear of the slice pins
    print("Checking M7 straps against slice pins, keep %.3f um" % STRAP_KEEP)
    problems = []
    straps = [(box, width) for _, (layer, shape, box, width, _) in design["special"] if layer == "M7" and shape == "wire"]
    if not design["special"]:
        skipped.append("strap clearance")
        print("NOT RUN strap clearance: the DEF has no special wires, as before the power grid stage")
    else:
        if not straps:
            problems.append("the DEF has special wiring but no M7 straps")
        edge_pins = []
        for name, (use, shapes) in slice_pins.items():
            for layer, box in shapes:
                if use not in ("POWER", "GROUND") and (box[1] <= TOLERANCE or box[3] >= slice_size[1] - TOLERANCE):
                    edge_pins.append((name, box))
        nearest = math.inf
        for instance in sorted(slices, key=lambda name: label[name]):
            x0, y0, _, _, orientation = slices[instance]
            for name, box in edge_pins:
                pin_box = place_box(box, slice_size, (x0, y0), orientation)
                x = (pin_box[0] + pin_box[2]) / 2
                y = (pin_box[1] + pin_box[3]) / 2
                for strap, width in straps:
                    if strap[2] - strap[0] <= width + 1e-9:
                        line = (strap[0] + strap[2]) / 2
                        distance = math.hypot(x - line, max(strap[1] - y, 0.0, y - strap[3]))
                    else:
                        line = (strap[1] + strap[3]) / 2
                        distance = math.hypot(max(strap[0] - x, 0.0, x - strap[2]), y - line)
                    nearest = min(nearest, distance)
                    if distance < STRAP_KEEP - 1e-6:
                        problems.append("%s pin %s at (%.3f %.3f) is %.3f um from the M7 strap at %.3f" % (
                            label[instance], name, x, y, distance, line))
        print("  %d M7 straps, %d edge pins on each of %d slices, nearest %.3f um"
              % (len(straps), len(edge_pins), len(slices), nearest))
        report("strap clearance", problems, "no slice edge pin within %.3f um of an M7 strap" % STRAP_KEEP)

    # Spare groups by region and unconnected
    if args.spare_plan is None:
        skipped.append("spare groups")
        print("NOT RUN spare groups: no spare plan was given, as before placement")
    else:
        problems = spares.check(args.def_path, args.spare_plan, cell_lefs)
        report("spare groups", problems, "every region holds its planned spare groups, each unconnected")

    print("Top floorplan check: %d passed, %d failed%s" % (
        len(passed), len(failed), ", %d not run" % len(skipped) if skipped else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, ValueError, IndexError, KeyError, TypeError, AttributeError) as error:
        print("FAIL cannot check the top floorplan: %s" % error)
        print("Top floorplan check: %d passed, %d failed" % (len(passed), len(failed) + 1))
        sys.exit(1)
