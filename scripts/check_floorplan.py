#!/usr/bin/env python3
"""Slice floorplan and scan check"""

import glob
import os
import re
import sys

import spares

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 3.0
KEEPOUT_X = 1.0
KEEPOUT_Y = 0.54
MIN_CHANNEL = 8.5
CHAINS = 4
TOP_LAYER = 6
SOUTH_PORTS = ("issue_", "redirect_", "release_", "miss_")
NORTH_PORTS = ("fill_", "launch_", "warp_free", "resident", "busy", "count_", "error_kind",
               "invalidate_", "prefetch_enable", "clk_core", "rst_n", "scan_", "test_mode")
MACRO_ORIENTATIONS = {"N", "FN"}
M5_OFFSET = 0.012
M5_PITCH = 0.048
PIN_DEPTH = 0.024

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        location = None
        if place:
            location = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3))
        components[words[1]] = (words[2], location)

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        location = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
        pins[name] = (layers, location)

    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    return die, components, pins, nets


def plain(name):
    return name.replace("\\", "")


def check_settings(flow_dir):
    print("Checking the flow settings")
    with open(os.path.join(flow_dir, "floorplan.tcl")) as handle:
        floorplan = handle.read()
    halo = re.search(r"-halo_width_x (\S+) -halo_width_y (\S+)", floorplan)
    if not halo or float(halo.group(1)) < KEEPOUT_X or float(halo.group(2)) < KEEPOUT_Y:
        fail("macro keep-outs in the flow are under %.2f x %.2f um" % (KEEPOUT_X, KEEPOUT_Y))
    if not re.search(r"^set core_width [\d.]+$", floorplan, re.M) or not re.search(r"^set core_height [\d.]+$", floorplan, re.M):
        fail("the slice's core is not fixed by constants, so its outline would follow each synthesis")
    with open(os.path.join(flow_dir, "setup.tcl")) as handle:
        setup = handle.read()
    for kind in ("signal", "clock"):
        layers = re.search(r"set %s_layers M(\d+)-M(\d+)" % kind, setup)
        if not layers or int(layers.group(1)) < 1 or int(layers.group(2)) > TOP_LAYER:
            fail("%s routing layers are not within M1 to M%d" % (kind, TOP_LAYER))
        else:
            print("  %s routing on M%s to M%s" % (kind, layers.group(1), layers.group(2)))


def check_utilization(synth_path, sizes, core_area, macro_area, placed_cell_area):
    print("Checking utilization")
    synth_area = 0.0
    with open(synth_path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\S+)\s+\S+\s*\($", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                if match.group(1) not in MACRO_NAMES:
                    synth_area += width * height
    spec = 100.0 * synth_area / (core_area - macro_area)
    placed = 100.0 * placed_cell_area / (core_area - macro_area)
    tools = 100.0 * (placed_cell_area + macro_area) / core_area
    print("  synthesized cells %.1f um2, macros %.1f um2, core %.1f um2" % (synth_area, macro_area, core_area))
    print("  specification's figure %.1f%% at synthesis, %.1f%% placed; tools' figure %.1f%% placed"
          % (spec, placed, tools))
    if abs(spec - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("utilization %.1f%% is off the %.0f%% target" % (spec, TARGET_UTILIZATION))


MACRO_NAMES = ("fakeram_256x128", "fakeram_32x46", "fakeregfile_128x64")


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/ifu_slice"
    def_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "placed.def")
    flow_dir = "flow/ifu_slice"
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = read_lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
                           + [os.path.join(platform, name + ".lef") for name in MACRO_NAMES])

    print("Reading %s" % def_path)
    die, components, pins, nets = read_def(def_path)
    check_settings(flow_dir)

    # Macros and the area around them
    core = (die[0] + 1.08, die[1] + 1.08, die[2] - 1.08, die[3] - 1.08)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {}
    cell_boxes = []
    cell_area = 0.0
    for name, (master, location) in components.items():
        if location is None:
            fail("%s is not placed" % plain(name))
            continue
        width, height = sizes[master]
        box = (location[0], location[1], location[0] + width, location[1] + height)
        if master in MACRO_NAMES:
            macros[name] = (master, box, location[2])
        else:
            cell_boxes.append((name, box))
            if not master.startswith("TAPCELL"):
                cell_area += width * height
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box, _ in macros.values())
    check_utilization(os.path.join(build, "synth.v"), sizes, core_area, macro_area, cell_area)

    print("Checking %d macros" % len(macros))
    pin_zones = []
    if sorted(master for master, _, _ in macros.values()) != sorted(
            ["fakeram_256x128"] * 2 + ["fakeram_32x46"] * 2 + ["fakeregfile_128x64"] * 4):
        fail("the slice does not hold two data RAMs, two tag RAMs and four clause buffers")
    for name, (master, box, orientation) in macros.items():
        if orientation not in MACRO_ORIENTATIONS:
            fail("%s stands in orientation %s" % (plain(name), orientation))
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail("%s lies outside the core" % plain(name))

        for other, (_, other_box, _) in macros.items():
            if other < name and (box[0] < other_box[2] - 1e-3 and other_box[0] < box[2] - 1e-3
                                 and box[1] < other_box[3] - 1e-3 and other_box[1] < box[3] - 1e-3):
                fail("%s overlaps %s" % (plain(name), plain(other)))

        # The pin edge is the west edge in R0 and the east edge when mirrored
        facing_east = orientation == "FN"
        edge = box[2] if facing_east else box[0]
        limit = core[2] if facing_east else core[0]
        clearance = abs(limit - edge)
        for other, (_, other_box, _) in macros.items():
            if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            if facing_east and other_box[0] >= edge - 1e-3:
                clearance = min(clearance, other_box[0] - edge)
            if not facing_east and other_box[2] <= edge + 1e-3:
                clearance = min(clearance, edge - other_box[2])
        pin_column = edge - PIN_DEPTH if facing_east else edge
        track = M5_OFFSET + M5_PITCH * (int((pin_column - M5_OFFSET) / M5_PITCH) + 1)
        if track < pin_column + PIN_DEPTH - 1e-4:
            fail("%s has an M5 track at %.3f um inside its pin column" % (plain(name), track))
        if facing_east:
            pin_zones.append((edge, box[1] - KEEPOUT_Y, edge + MIN_CHANNEL, box[3] + KEEPOUT_Y))
        else:
            pin_zones.append((edge - MIN_CHANNEL, box[1] - KEEPOUT_Y, edge, box[3] + KEEPOUT_Y))
        if clearance < MIN_CHANNEL:
            fail("%s has %.2f um in front of its pins, under %.1f um" % (plain(name), clearance, MIN_CHANNEL))
        print("  %-55s %-18s %-2s %5.2f um in front of the pins" % (plain(name), master, orientation, clearance))

    # Keep-outs around the macros
    intruders = 0
    for name, box in cell_boxes:
        for _, macro_box, _ in macros.values():
            if (box[0] < macro_box[2] + KEEPOUT_X - 1e-3 and box[2] > macro_box[0] - KEEPOUT_X + 1e-3
                    and box[1] < macro_box[3] + KEEPOUT_Y - 1e-3 and box[3] > macro_box[1] - KEEPOUT_Y + 1e-3):
                intruders += 1
    print("Checking keep-outs: %d cells inside them" % intruders)
    if intruders:
        fail("%d cells lie in the macros' keep-outs" % intruders)

    # Pin sides and layers
    print("Checking %d pins" % len(pins))
    for name, (layers, location) in pins.items():
        bare = plain(name)
        for layer in layers:
            number = re.match(r"M(\d+)$", layer)
            if not number or int(number.group(1)) > TOP_LAYER:
                fail("pin %s is on %s" % (bare, layer))
        if bare in ("VDD", "VSS"):
            if set(layers) != {"M6"}:
                fail("supply pin %s is not on M6 alone" % bare)
            continue
        if location is None:
            fail("pin %s is not placed" % bare)
            continue
        if bare.startswith(SOUTH_PORTS) and abs(location[1] - die[1]) > 0.5:
            fail("pin %s is not on the south edge" % bare)
        elif bare.startswith(NORTH_PORTS) and abs(location[1] - die[3]) > 0.5:
            fail("pin %s is not on the north edge" % bare)
        elif not bare.startswith(SOUTH_PORTS + NORTH_PORTS):
            fail("pin %s has no side" % bare)

    # Scan chains, followed from each scan_in through port buffers and the repair's buffers and inverters
    print("Checking scan chains")
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    scan_flops = {name for name, (master, _) in components.items()
                  if master.startswith("SDFH") and not plain(name).startswith(spares.PREFIX)}
    plain_flops = [name for name, (master, _) in components.items() if master.startswith(("DFF", "SDFL"))]
    if plain_flops:
        fail("%d flops have no scan input, %s first" % (len(plain_flops), plain(plain_flops[0])))

    def next_stage(net):
        found = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for instance, pin in nets.get(current, []):
                master = components.get(instance, ("",))[0]
                if pin == "SI" and instance in scan_flops:
                    found.append(("flop", instance, inversions))
                elif instance == "PIN" and plain(pin).startswith("scan_out"):
                    found.append(("port", plain(pin), inversions))
                elif master.startswith(("BUF", "INV")) and pin == "A" and (instance, "Y") in net_of:
                    pending.append((net_of[(instance, "Y")], inversions + master.startswith("INV")))
        return found

    lengths = []
    chained = set()
    for chain in range(CHAINS):
        start = net_of.get(("PIN", "scan_in[%d]" % chain))
        if start is None:
            fail("scan_in[%d] drives nothing" % chain)
            continue
        stages = next_stage(start)
        length = 0
        inversions = 0
        last = None
        while len(stages) == 1 and stages[0][0] == "flop" and stages[0][1] not in chained:
            last = stages[0][1]
            chained.add(last)
            length += 1
            inversions += stages[0][2] + 1
            stages = [stage for stage in next_stage(net_of.get((last, "QN"), "")) if stage[1] != last]
        if [stage[:2] for stage in stages] != [("port", "scan_out[%d]" % chain)]:
            fail("chain %d breaks after %d flops" % (chain, length))
            lengths.append(length)
            continue
        inversions += stages[0][2]
        if last and "sync" in last.lower():
            fail("chain %d ends on synchronizer flop %s" % (chain, plain(last)))
        lengths.append(length)
        print("  chain %d: %d flops, scan_out %s scan_in after %d shifts"
              % (chain, length, "inverts" if inversions % 2 else "follows", length))
    if len(chained) != len(scan_flops):
        fail("%d of %d scan flops are on no chain" % (len(scan_flops) - len(chained), len(scan_flops)))
    if lengths and max(lengths) - min(lengths) > 1:
        fail("chains are unbalanced, %d to %d flops" % (min(lengths), max(lengths)))

    # Spare groups by region, unconnected and clear of the SRAM pin edges
    for problem in spares.check(def_path, os.path.join(build, "spare_plan.tsv"),
                                glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")), pin_zones):
        fail(problem)

    if failures:
        print("Floorplan check FAILED: %d problems" % len(failures))
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
