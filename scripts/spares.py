#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import collections
import re
import sys

PREFIX = "spare_"
NAME = re.compile(r"^spare_([a-z]+)_(\d+)_([a-z0-9_]+)$")


def plain(name):
    return name.replace("\\", "")


def read_lef_cells(paths):
    """Size and signal pin directions of each cell"""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {"size": None, "pins": {}}
                elif cell and words[:1] == ["SIZE"] and len(words) >= 4:
                    cells[cell]["size"] = (float(words[1]), float(words[3]))
                elif cell and words[:1] == ["PIN"] and len(words) >= 2:
                    pin = words[1]
                elif cell and pin and words[:1] == ["DIRECTION"] and len(words) >= 2:
                    cells[cell]["pins"][pin] = words[1].rstrip(";")
                elif cell and pin and words[:1] == ["USE"] and len(words) >= 2 and words[1].rstrip(";") in ("POWER", "GROUND"):
                    cells[cell]["pins"].pop(pin, None)
                elif cell and words[:2] == ["END", pin]:
                    pin = None
    return cells


def read_def(path):
    """Components with their places, and every net's connections, of the spares and their nets"""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    spares = {}
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not plain(words[1]).startswith(PREFIX):
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(1)) if place else None
        spares[plain(words[1])] = (words[2], location)
    kept = set()
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for statement in (blockages.group(1).split(";") if blockages else []):
        rect = re.search(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \)", statement, re.S)
        if rect:
            kept.add((int(rect.group(1)), int(rect.group(2))))
    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        if any(instance.startswith(PREFIX) for instance, _ in connections):
            nets[plain(words[1])] = connections
    return spares, nets, kept, units


def read_plan(path):
    mix = None
    regions = collections.OrderedDict()
    keepouts = []
    later = {}
    with open(path) as plan:
        for line in plan:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "mix":
                mix = sorted(fields[1].split())
            elif fields[0] == "region":
                boxes = [tuple(float(value) for value in box.split(",")) for box in fields[3].split()]
                regions[fields[1]] = (int(fields[2]), boxes)
            elif fields[0] == "keepout":
                keepouts.append(tuple(float(value) for value in fields[1].split(",")))
            elif fields[0] == "later":
                later[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            else:
                raise ValueError("unknown line in %s: %s" % (path, line.strip()))
    if mix is None or not regions:
        raise ValueError("%s has no mix or no region" % path)
    return mix, regions, keepouts, later


def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def check(def_path, plan_path, lef_paths, pin_zones=(), report=print):
    """Return the list of problems with the spares of a layout against the plan"""
    problems = []
    cells = read_lef_cells(lef_paths)
    mix, regions, keepouts, later = read_plan(plan_path)
    keepouts = keepouts + list(pin_zones)
    spares, nets, kept, units = read_def(def_path)
    report("Checking %d spare cells against the plan of %d regions" % (len(spares), len(regions)))

    # Count a flop that comes after the clock tree by the blockage that keeps its place
    waiting = 0
    for name, (cell, x, y) in sorted(later.items()):
        if name in spares:
            continue
        if (x, y) not in kept:
            problems.append("spare flop %s is neither placed nor kept by a blockage" % name)
            continue
        spares[name] = (cell + "_ASAP7_75t_R", (x / units, y / units, "KEPT"))
        waiting += 1
    if waiting:
        report("  %d spare flops kept by blockages until the clock tree is built" % waiting)

    # Group the spares by region and group number
    groups = collections.defaultdict(dict)
    for name, (master, location) in sorted(spares.items()):
        match = NAME.match(name)
        if not match:
            problems.append("spare %s has no region and group in its name" % name)
            continue
        groups[(match.group(1), int(match.group(2)))][match.group(3)] = (master, location)

    # Count each region's groups, and check each group's mix and place
    counts = collections.Counter()
    for (region, number), members in sorted(groups.items()):
        label = "spare_%s_%02d" % (region, number)
        kinds = sorted(re.sub(r"_ASAP7_75t_[A-Z]+$", "", master) for master, _ in members.values())
        if kinds != mix:
            problems.append("%s holds %s, not the planned mix" % (label, " ".join(kinds)))
        if region not in regions:
            problems.append("%s names region %s, which the plan lacks" % (label, region))
            continue
        for kind, (master, location) in members.items():
            if location is None:
                problems.append("%s_%s is not placed" % (label, kind))
                continue
            width, height = cells.get(master, {"size": (0.0, 0.0)})["size"] or (0.0, 0.0)
            x, y = location[0] + width / 2, location[1] + height / 2
            if not any(inside(box, x, y) for box in regions[region][1]):
                problems.append("%s_%s at (%.3f %.3f) lies outside region %s" % (label, kind, location[0], location[1], region))
            for box in keepouts:
                if box[0] + 1e-3 < location[0] + width and location[0] < box[2] - 1e-3 and box[1] + 1e-3 < location[1] + height \
                        and location[1] < box[3] - 1e-3:
                    problems.append("%s_%s at (%.3f %.3f) lies in front of an SRAM pin edge" % (label, kind, location[0], location[1]))
            if location[2] not in ("FIXED", "FIRM", "KEPT"):
                problems.append("%s_%s is %s, not fixed" % (label, kind, location[2]))
        counts[region] += 1

    for region, (planned, _) in regions.items():
        report("  %-8s %3d groups, %3d planned" % (region, counts[region], planned))
        if counts[region] == 0:
            problems.append("region %s has no spare group" % region)
        elif counts[region] != planned:
            problems.append("region %s has %d spare groups against %d planned" % (region, counts[region], planned))

    # Every input on its group's tie net, which reaches nothing else, and every output open
    pins_of = collections.defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
    for name, (master, location) in sorted(spares.items()):
        match = NAME.match(name)
        if not match or (location and location[2] == "KEPT"):
            continue
        tie_net = "spare_%s_%s_low" % (match.group(1), match.group(2))
        for pin, direction in sorted(cells.get(master, {"pins": {}})["pins"].items()):
            net = pins_of[name].get(pin)
            is_tie_output = match.group(3) == "tie" and direction == "OUTPUT"
            if direction == "INPUT" or is_tie_output:
                if net != tie_net:
                    problems.append("%s/%s is on %s, not on its tie net %s" % (name, pin, net or "no net", tie_net))
            elif net is not None:
                problems.append("%s/%s drives %s, so the spare is connected" % (name, pin, net))
    for net, connections in nets.items():
        tie = re.match(r"^(spare_[a-z]+_\d+)_low$", net)
        for instance, pin in connections:
            if not tie or not instance.startswith(tie.group(1) + "_"):
                problems.append("net %s joins %s/%s to the spares" % (net, instance, pin))
    report("  %d spare groups, %d spare cells" % (sum(counts.values()), len(spares)))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    problems = check(args.def_path, args.plan, args.lef)
    for problem in problems:
        print("FAIL " + problem)
    print("Spare check %s" % ("FAILED: %d problems" % len(problems) if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
