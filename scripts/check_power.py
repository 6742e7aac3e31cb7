#!/usr/bin/env python3
"""Power ratios, clock gating and SRAM enables at idle"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

RUNS = {"full_load": 1, "idle": 2, "partial_load": 3}
RATIO_LIMITS = {"idle": 15.0, "partial_load": 40.0}
GATED_LIMIT_PCT = 90.0
ANNOTATED_LIMIT_PCT = 99.0
# The idle run waits 4,000 cycles after its first register read, so these bench cycles lie inside it
IDLE_WINDOW = (600, 3600)
SLICES = 8
SCOPE = "power_run.bench.dut"


def clock_source(flat, index):
    """Follow a flop's clock pin back through buffers and inverters to what drives it"""
    net = flat.net(index, "CLK")
    for _ in range(64):
        if net is None:
            return "unconnected"
        driver = flat.drivers.get(net)
        if driver is None:
            return "port" if not net.startswith("1'b") else "constant"
        cell = flat.cells[driver[0]][0]
        if netlist.is_clock_gate(cell):
            return "gate"
        if not netlist.is_buffer(cell):
            return "logic"
        net = flat.net(driver[0], "A")
    return "loop"


def gating(flat):
    counts = {}
    for index, (cell, name, _) in enumerate(flat.cells):
        if netlist.is_flop(cell) and not netlist.is_spare(name):
            source = clock_source(flat, index)
            counts[source] = counts.get(source, 0) + 1
    return counts


def gating_line(label, counts):
    flops = sum(counts.values())
    share = 100.0 * counts.get("gate", 0) / flops if flops else 0.0
    others = ", ".join("%d from %s" % (number, source) for source, number in sorted(counts.items()) if source != "gate")
    netlist.report("  %-10s %6d flops, %6d behind a clock gate (%.1f%%)%s"
                   % (label, flops, counts.get("gate", 0), share, "; " + others if others else ""))
    return share, flops


def write_wrapper(path):
    with open(path, "w") as out:
        out.write("""// Power window around the bench

`timescale 1ns/1ps

module power_run;

  brail_ifu_tb bench ();

  string test;
  longint stop_ps;
  bit window_open = 0;
  bit window_done = 0;

  initial begin
    if (!$value$plusargs("test=%%s", test)) test = "";
    if (!$value$plusargs("stop_ps=%%d", stop_ps)) stop_ps = 0;
  end

  // Open the window at the bench's own measurement, or at fixed cycles of the idle run
  function automatic bit measuring();
    if (test == "idle") return bench.cycle >= %d && bench.cycle < %d;
    return bench.measure_rate;
  endfunction

  always @(posedge bench.clk_core) begin
    if (!window_done && !window_open && measuring()) begin
      window_open = 1;
      $display("WINDOW START %%0d ps at cycle %%0d", longint'($realtime * 1000.0), bench.cycle);
    end else if (window_open && !measuring()) begin
      window_open = 0;
      window_done = 1;
      $display("WINDOW END %%0d ps at cycle %%0d with %%0d bench errors", longint'($realtime * 1000.0), bench.cycle, bench.errors);
      if (stop_ps != 0) begin
        if (longint'($realtime * 1000.0) != stop_ps) $display("WINDOW MOVED");
        $finish;
      end
    end
  end

endmodule
""" % IDLE_WINDOW)


def window(log):
    start = end = None
    verdict = None
    moved = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"WINDOW (START|END) (\d+) ps", line)
            if match and match.group(1) == "START":
                start = int(match.group(2))
            elif match:
                end = int(match.group(2))
                netlist.report("    " + line.strip())
            elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
                verdict = line.strip()
            elif line.startswith("WINDOW MOVED"):
                moved = True
            elif line.startswith("FIGURE issue_rate_pct"):
                netlist.report("    " + line.strip())
    return start, end, verdict, moved


def read_saif_nets(path):
    """High and unknown times of every net, keyed by instance path and net name"""
    nets = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text == ")":
                stack.pop()
                continue
            if text.count("(") > text.count(")"):
                head = text[1:].split(None, 1)
                stack.append(head[1].replace("\\/", "|").replace("\\", "") if head[0] == "INSTANCE" else None)
                continue
            net = re.match(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX (\d+)\)", text)
            if net:
                scope = "/".join(name for name in stack if name)
                nets[(scope, net.group(1).replace("\\/", "|").replace("\\", ""))] = (int(net.group(2)), int(net.group(3)))
    return nets


def saif_name(name):
    return re.sub(r"([\[\]\.$/])", r"\\\1", name)


def plain_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def write_plain_names(source, target):
    """Copy a netlist with escaped names made plain, which the power tool's activity reader can find"""
    with open(source) as handle:
        text = handle.read()
    escaped = set(re.findall(r"\\(\S+)\s", text))
    plain = {plain_name(name) for name in escaped}
    if len(plain) != len(escaped):
        raise SystemExit("FAIL cannot run: escaped names of %s collide once made plain" % source)
    with open(target, "w") as out:
        out.write(re.sub(r"\\(\S+)(\s)", lambda match: plain_name(match.group(1)) + match.group(2), text))


def write_plain_spef(source, target):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as out:
        out.write(re.sub(r"\\([\[\]\.$])", "_", text))


def write_pin_activity(source, flat, target, scope):
    """Give every cell pin the activity of its net, since the power tool annotates pins and not nets"""
    with open(source) as handle:
        header = handle.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", header).group(1)
    timescale = re.search(r"\(TIMESCALE ([^)]*)\)", header).group(1)
    prefix = scope.replace(".", "/") + "/"
    activity = {}
    with open(source) as handle:
        stack = []
        for line in handle:
            text = line.strip()
            if text == ")":
                stack.pop()
                continue
            if text.count("(") > text.count(")"):
                head = text[1:].split(None, 1)
                stack.append(head[1].replace("\\/", "|").replace("\\", "") if head[0] == "INSTANCE" else None)
                continue
            net = re.match(r"\((\S+) (\(T0 .*)\)$", text)
            if net:
                path = "/".join(name for name in stack if name)
                if not (path + "/").startswith(prefix) and path != prefix[:-1]:
                    continue
                local = path[len(prefix):]
                name = net.group(1).replace("\\/", "|").replace("\\", "")
                activity.setdefault(flat.find(local + "/" + name if local else name), net.group(2))

    # Group the leaf cells by their place in the hierarchy
    tree = {}
    annotated = 0
    for index, (cell, name, pins) in enumerate(flat.cells):
        node = tree
        for part in name.split("/"):
            node = node.setdefault(part, {})
        records = node.setdefault(None, [])
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                record = activity.get(flat.find(net))
                if record is None:
                    continue
                label = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - bit)
                records.append("(%s %s)" % (saif_name(label), record))
                annotated += 1

    def write(out, node):
        for part, child in sorted((key, value) for key, value in node.items() if key is not None):
            out.write("(INSTANCE %s\n" % plain_name(part))
            if child.get(None):
                out.write("(NET\n%s\n)\n" % "\n".join(child[None]))
            write(out, child)
            out.write(")\n")

    with open(target, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write("(TIMESCALE %s)\n(DURATION %s)\n" % (timescale, duration))
        out.write("(INSTANCE %s\n" % scope.split(".")[-1])
        ports = [("(%s %s)" % (saif_name(bit), activity[flat.find(bit)])) for _, bits in flat.ports.values() for bit in bits
                 if flat.find(bit) in activity]
        out.write("(NET\n%s\n)\n" % "\n".join(ports))
        write(out, tree)
        out.write(")\n)\n")
    return annotated


def check_enables(saif, macros):
    nets = read_saif_nets(saif)
    failures = []
    seen = 0
    for name in macros:
        path = SCOPE.replace(".", "/") + "/" + name
        for pin in netlist.MACRO_ENABLES:
            if (path, pin) not in nets:
                continue
            seen += 1
            high, unknown = nets[(path, pin)]
            if high or unknown:
                failures.append("%s/%s is high for %d ps and unknown for %d ps in the idle window" % (name, pin, high, unknown))
    return seen, failures


def power_groups(log):
    groups = {}
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    groups[words[0]] = [float(value) for value in words[1:5]]
                except ValueError:
                    pass
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top", required=True, help="top netlist with the slice as a black box")
    parser.add_argument("--slice-spef", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", nargs="+", required=True, help="bench package and top, in order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--library", required=True, help="file list entry of a model library, with {file}")
    parser.add_argument("--include", required=True, help="file list entry of an include folder, with {folder}")
    parser.add_argument("--activity", required=True, help="activity options with {file}, {scope} and {start}")
    parser.add_argument("--power", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--runs", nargs="+", default=list(RUNS), choices=list(RUNS))
    args = parser.parse_args()

    for path in [args.slice, args.top] + args.models + args.bench + [p for p in (args.slice_spef, args.top_spef) if p]:
        if not os.path.isfile(path):
            netlist.report("FAIL cannot run: %s is missing" % path)
            return 1
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # Trace the clock gating of the slice, the top's own flops and flat
    netlist.report("Reading %s and %s" % (args.slice, args.top))
    slice_modules = netlist.read_modules([args.slice])
    top_modules = netlist.read_modules([args.top])
    top_modules.pop("ifu_slice", None)
    flat_modules = dict(top_modules)
    flat_modules.update(slice_modules)
    slice_flat = netlist.Flat(slice_modules, "ifu_slice")
    top_flat = netlist.Flat(top_modules, "brail_ifu")
    flat = netlist.Flat(flat_modules, "brail_ifu")
    netlist.report("Flops behind a clock gate, traced from each clock pin through buffers and inverters (limit %.0f%%)"
                   % GATED_LIMIT_PCT)
    spare_flops = sum(1 for cell, name, _ in flat.cells if netlist.is_flop(cell) and netlist.is_spare(name))
    netlist.report("  %d spare flops left out: their clock pins are tied low until a change connects them, so they"
                   " hold no state of the design and draw no clock power" % spare_flops)
    slice_counts = gating(slice_flat)
    top_counts = gating(top_flat)
    flat_counts = gating(flat)
    for label, counts in (("slice", slice_counts), ("top's own", top_counts), ("flat", flat_counts)):
        share, flops = gating_line(label, counts)
        if flops == 0:
            failures.append("the %s netlist has no flops" % label)
        elif share < GATED_LIMIT_PCT:
            failures.append("%.1f%% of the %s flops are behind a clock gate, under %.0f%%" % (share, label, GATED_LIMIT_PCT))
    macros = [name for cell, name, _ in flat.cells if cell.startswith(netlist.MACROS)]
    if len(macros) != 8 * SLICES:
        failures.append("the flat netlist holds %d SRAM macros, not %d" % (len(macros), 8 * SLICES))

    # Write the simulation sources
    netlists = [args.top, args.slice]
    wrapper = os.path.join(args.out, "power_run.sv")
    write_wrapper(wrapper)
    aliases = os.path.join(args.out, "threshold_aliases.v")
    netlist.write_threshold_aliases(netlists, aliases)
    file_list = os.path.join(args.out, "files.f")
    netlist.write_file_list(file_list, netlists, args.models + args.bench + [wrapper], aliases, args.library,
                            args.include, os.path.dirname(args.bench[-1]))

    # Simulate each run twice, first to find its window and then for the activity of the window alone
    measured = {}
    for run, seed in RUNS.items():
        if run not in args.runs:
            continue
        netlist.report("Run %s on the netlist" % run)
        plusargs = "+test=%s +seed=%d" % (run, seed)
        first_log = os.path.join(args.out, "%s_window.log" % run)
        if netlist.simulate(args.simulate, file_list, "power_run", first_log, plusargs) != 0:
            failures.append("%s: the simulation failed, see %s" % (run, first_log))
            continue
        start, end, verdict, _ = window(first_log)
        if verdict != "BENCH PASS":
            failures.append("%s: the bench does not pass on the netlist (%s), so its figures are preliminary" % (run, verdict or "no verdict"))
        if start is None or end is None:
            failures.append("%s: the run has no measured window, see %s" % (run, first_log))
            continue
        saif = os.path.join(args.out, "%s.saif" % run)
        if os.path.exists(saif):
            os.remove(saif)
        activity = args.activity.format(file=saif, scope=SCOPE, start=start)
        second_log = os.path.join(args.out, "%s_activity.log" % run)
        status = netlist.simulate(args.simulate, file_list, "power_run", second_log, "%s +stop_ps=%d %s" % (plusargs, end, activity))
        _, _, _, moved = window(second_log)
        if status != 0 or not os.path.exists(saif):
            failures.append("%s: the activity run failed, see %s" % (run, second_log))
            continue
        if moved:
            failures.append("%s: the window moved between the two runs" % run)
            continue
        netlist.report("    activity of %.1f ns written to %s" % ((end - start) / 1000.0, saif))

        # Check the SRAM enables in the idle window
        if run == "idle":
            seen, enable_failures = check_enables(saif, macros)
            netlist.report("    %d SRAM enable pins of %d macros read from the idle window" % (seen, len(macros)))
            if seen != 2 * len(macros):
                failures.append("%d SRAM enable pins were found in the idle activity, not %d" % (seen, 2 * len(macros)))
            failures += enable_failures

        pin_saif = os.path.join(args.out, "%s_pins.saif" % run)
        pins = write_pin_activity(saif, flat, pin_saif, SCOPE)
        netlist.report("    %d cell pins given their net's activity" % pins)
        measured[run] = pin_saif

    # Report power at the slow corner, one session a run, side by side
    libs = []
    used = {netlist.threshold(cell) for cell, _, _ in flat.cells}
    for vt in [name for suffix, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")) if suffix in used]:
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            libs += glob.glob(os.path.join(netlist.PLATFORM, "lib/NLDM/asap7sc7p5t_%s_%s_SS_nldm_2[12]*.lib*" % (group, vt)))
    libs += [os.path.join(netlist.PLATFORM, "lib/NLDM/%s.lib" % macro) for macro in netlist.MACROS]
    lef = os.path.join(netlist.PLATFORM, "lef")
    lefs = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_[LRS]*_1x_220121a.lef")))
    lefs += [os.path.join(lef, "%s.lef" % macro) for macro in netlist.MACROS]
    plain_netlists = [os.path.join(args.out, "plain_" + os.path.basename(os.path.dirname(path)) + ".v") for path in netlists]
    for path, plain in zip(netlists, plain_netlists):
        write_plain_names(path, plain)
    plain_spefs = {}
    for key, path in (("TOP_SPEF", args.top_spef), ("SLICE_SPEF", args.slice_spef)):
        plain_spefs[key] = os.path.join(args.out, "plain_%s.spef" % key.lower()) if path else ""
        if path:
            write_plain_spef(path, plain_spefs[key])
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")
    sessions = {}
    for run, pin_saif in measured.items():
        environment = dict(os.environ, POWER_LEFS=" ".join(lefs), POWER_LIBS=" ".join(libs), POWER_NETLISTS=" ".join(plain_netlists),
                           POWER_SAIF=pin_saif, POWER_SCOPE=SCOPE.split(".")[-1], **plain_spefs)
        power_log = os.path.join(args.out, "%s_power.log" % run)
        netlist.report("Reporting %s power in %s" % (run, power_log))
        handle = open(power_log, "w")
        sessions[run] = (subprocess.Popen(shlex.split(args.power) + [script], stdout=handle, stderr=subprocess.STDOUT, env=environment),
                         handle, power_log)
    power = {}
    for run, (session, handle, power_log) in sessions.items():
        status = session.wait()
        handle.close()
        groups = power_groups(power_log)
        if status != 0 or "Total" not in groups or "Macro" not in groups:
            failures.append("%s: the power report is missing, see %s" % (run, power_log))
            continue
        with open(power_log) as handle:
            text = handle.read()
        annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
        if not annotated or not unannotated:
            failures.append("%s: the power report gives no annotation count, see %s" % (run, power_log))
            continue
        share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
        netlist.report("  %s: %s pins of %d have activity from the run (%.2f%%)"
                       % (run, annotated.group(1), int(annotated.group(1)) + int(unannotated.group(1)), share))
        if share < ANNOTATED_LIMIT_PCT:
            failures.append("%s: only %.1f%% of the pins have activity from the run" % (run, share))
        total = groups["Total"][3] * 1e3
        macro = groups["Macro"][3] * 1e3
        leakage = (groups["Total"][2] - groups["Macro"][2]) * 1e3
        power[run] = total - macro
        netlist.report("    standard cells %.3f mW (leakage %.3f mW), macros %.3f mW left out" % (power[run], leakage, macro))

    # Compare each run with full load
    parasitics = {True: "with parasitics", False: "without parasitics"}
    netlist.report("Standard-cell power at SS, 0.63 V, 100 C, slices %s, top %s"
                   % (parasitics[bool(args.slice_spef)], parasitics[bool(args.top_spef)]))
    if "full_load" in power and power["full_load"] > 0:
        for run, limit in RATIO_LIMITS.items():
            if run not in power:
                continue
            ratio = 100.0 * power[run] / power["full_load"]
            netlist.report("  %-13s %8.3f mW, %5.1f%% of full load (limit %.0f%%)" % (run, power[run], ratio, limit))
            if ratio > limit:
                failures.append("%s power is %.1f%% of full load, over %.0f%%" % (run, ratio, limit))
    elif "full_load" not in power:
        failures.append("no full-load power, so no ratio was computed")
    for run in RATIO_LIMITS:
        if run not in power:
            failures.append("no %s power, so its ratio was not computed" % run)
    for failure in failures:
        netlist.report("FAIL " + failure)
    netlist.report("Power check %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
