#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

LIMIT_PCT = 35.0
SLICES = 8


def count(cells):
    totals = Counter()
    for cell in cells:
        if cell.startswith(netlist.MACROS) or netlist.is_filler(cell):
            continue
        vt = netlist.threshold(cell)
        if vt is None:
            continue
        totals[vt] += 1
    return totals


def def_masters(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("FAIL cannot run: %s has no COMPONENTS section" % path)
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def top_cells(path):
    if path.endswith(".def"):
        return def_masters(path)
    modules = netlist.read_modules([path])
    modules.pop("ifu_slice", None)
    return [cell for cell, _, _ in netlist.Flat(modules, "brail_ifu").cells]


def line(label, totals):
    cells = sum(totals.values())
    share = 100.0 * totals["SL"] / cells if cells else float("nan")
    kinds = ", ".join("%s %d" % (vt, totals[vt]) for vt in sorted(totals))
    netlist.report("  %-22s %7d cells (%s), SLVT %.1f%%" % (label, cells, kinds, share))
    return share, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top", help="top netlist or placed DEF, with the slice as a black box")
    args = parser.parse_args()

    failures = []
    for path in [args.slice] + ([args.top] if args.top else []):
        if not os.path.isfile(path):
            netlist.report("FAIL cannot run: %s is missing" % path)
            return 1

    # Count the slice alone
    netlist.report("Reading %s" % args.slice)
    modules = netlist.read_modules([args.slice])
    slice_totals = count(cell for cell, _, _ in netlist.Flat(modules, "ifu_slice").cells)
    netlist.report("SLVT share, limit %.0f%% of standard cells (taps, fillers, decaps and macros left out)" % LIMIT_PCT)
    shares = [("slice", line("slice", slice_totals))]

    # Count the top's own cells, then eight slices and the top together
    if args.top:
        netlist.report("Reading %s" % args.top)
        own = top_cells(args.top)
        if own.count("ifu_slice") != SLICES:
            failures.append("the top holds %d slices, not %d" % (own.count("ifu_slice"), SLICES))
        own_totals = count(own)
        shares.append(("top's own", line("top's own", own_totals)))
        shares.append(("flat", line("flat (8 slices and top)", own_totals + Counter({vt: SLICES * number for vt, number in slice_totals.items()}))))
    else:
        failures.append("no top netlist was given, so the top and flat shares are unmeasured")

    for label, (share, cells) in shares:
        if cells == 0:
            failures.append("the %s netlist has no standard cells" % label)
        elif share > LIMIT_PCT:
            failures.append("the %s share %.1f%% is over %.0f%%" % (label, share, LIMIT_PCT))
    for failure in failures:
        netlist.report("FAIL " + failure)
    netlist.report("SLVT check %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
