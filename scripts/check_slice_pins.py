#!/usr/bin/env python3
"""Compare the slice's pins in a LEF abstract or a DEF with the pin table of the slice floorplan.

The slice is placed eight times in the top, so each pin must stand where the pin script put it. The table is the one
that flow/ifu_slice/pins.tcl writes beside the layout; the pins are read from the abstract that the top reads, or
from a DEF of the slice. Any pin that is missing, extra, on another layer or more than 1 nm from its place fails.
"""

import argparse
import re
import sys

TOLERANCE = 0.001


def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                raise SystemExit("FAIL unparsed line in %s: %r" % (path, line))
            name, _side, layer, x, y = fields
            table[name] = (layer, float(x), float(y))
    if not table:
        raise SystemExit("FAIL the pin table %s is empty" % path)
    return table


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rects = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(rects) != 1:
            raise SystemExit("FAIL pin %s has %d shapes in %s, expected one" % (name, len(rects), path))
        layer, x0, y0, x1, y1 = rects[0]
        pins[name] = (layer, (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
    return pins


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit("FAIL no PINS section in %s" % path)
    pins = {}
    for statement in section.group(1).split(";\n"):
        words = " ".join(statement.split())
        match = re.match(r"- (\S+) \+ NET", words)
        if not match or re.search(r"\+ USE (POWER|GROUND)", words):
            continue
        name = match.group(1).replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", words)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", words)
        if not layer or not place:
            raise SystemExit("FAIL pin %s has no layer or place in %s" % (name, path))
        lx0, ly0, lx1, ly1 = (float(value) for value in layer.groups()[1:])
        if place.group(3) not in ("N", "S", "FN", "FS"):
            raise SystemExit("FAIL pin %s has orientation %s, which this check does not read" % (name, place.group(3)))
        if place.group(3) in ("S", "FN"):
            lx0, lx1 = -lx1, -lx0
        if place.group(3) in ("S", "FS"):
            ly0, ly1 = -ly1, -ly0
        x = float(place.group(1)) + (lx0 + lx1) / 2
        y = float(place.group(2)) + (ly0 + ly1) / 2
        pins[name] = (layer.group(1), x / units, y / units)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_path")
    args = parser.parse_args()
    if bool(args.lef) == bool(args.def_path):
        raise SystemExit("FAIL give one of --lef or --def")
    table = read_table(args.table)
    source = args.lef or args.def_path
    pins = read_lef(args.lef) if args.lef else read_def(args.def_path)
    failures = []
    for name in sorted(set(table) - set(pins)):
        failures.append("pin %s of the table is missing from %s" % (name, source))
    for name in sorted(set(pins) - set(table)):
        failures.append("pin %s of %s has no place in the table" % (name, source))
    for name in sorted(set(pins) & set(table)):
        layer, x, y = pins[name]
        want_layer, want_x, want_y = table[name]
        if layer != want_layer or abs(x - want_x) > TOLERANCE or abs(y - want_y) > TOLERANCE:
            failures.append("pin %s is on %s at (%.3f %.3f), the table puts it on %s at (%.3f %.3f)"
                            % (name, layer, x, y, want_layer, want_x, want_y))
    for failure in failures[:20]:
        print("FAIL " + failure)
    if len(failures) > 20:
        print("FAIL and %d more" % (len(failures) - 20))
    if failures:
        print("FAIL slice pins: %d of %d differ from the table" % (len(failures), len(table)))
        return 1
    print("PASS slice pins: all %d pins of %s stand where the table puts them" % (len(table), source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
