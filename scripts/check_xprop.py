#!/usr/bin/env python3
"""Four-state reset check of a netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

# Control outputs, clocks in ns, and each reset's minimum length in cycles of its own clock
LEVELS = {
    "brail_ifu": {
        "controls": r"(.*_valid|.*_ready|csr_ack|fill_rsp_credit|issue_(first|last|end|empty|redirected)|launch_(slice|slot))$",
        "clocks": {"clk_core": 1.111, "clk_reg": 5.0},
        "resets": {"rst_core_n": ("clk_core", 32), "rst_reg_n": ("clk_reg", 8)},
        "first_edge": 5,
        # The issue registers sit behind the slice's root gate, whose enable
        # register is itself unknown until the fifth edge.
        "late_ports": (r"issue_", 6),
        "after_release": {"csr_ack": "rst_reg_n"},
    },
    "ifu_slice": {
        "controls": r"(.*_valid|issue_(first|last|end|empty|redirected)|warp_free|resident|busy|fill_done"
                    r"|invalidate_ack|error_kind|count_.*)$",
        "clocks": {"clk_core": 1.111},
        "resets": {"rst_n": ("clk_core", 29)},
        "first_edge": 30,
        "after_release": {},
    },
}
READY_INPUTS = ("issue_ready", "fill_req_ready", "miss_ready")
CYCLES_AFTER_RESET = 400


def write_bench(path, module, level, controls):
    clocks = level["clocks"]
    resets = level["resets"]
    main_clock = "clk_core"
    with open(path, "w") as out:
        out.write("// Four-state reset bench\n\n`timescale 1ns/1ps\n\nmodule reset_x_tb;\n\n")
        out.write(netlist.declare_signals(module) + "\n\n")
        out.write("  %s dut (\n%s\n  );\n\n" % (module.name, netlist.connect_ports(module)))

        out.write("  // Clocks\n")
        for offset, (clock, period) in enumerate(sorted(clocks.items())):
            out.write("  initial begin\n    %s = 0;\n    #%.3f;\n    forever #%.4f %s = ~%s;\n  end\n\n"
                      % (clock, 0.37 * offset, period / 2, clock, clock))

        out.write("  // Quiet inputs, engines and memory side ready\n  initial begin\n")
        for port in module.ports:
            if module.directions[port] != "input" or port in clocks or port in resets:
                continue
            out.write("    %s = %s;\n" % (port, "'1" if port in READY_INPUTS else "'0"))
        out.write("  end\n\n")

        out.write("  // Resets at their minimum length from an unknown state\n")
        out.write("  bit %s;\n\n" % ", ".join("%s_released = 0" % reset for reset in sorted(resets)))
        for reset, (clock, cycles) in sorted(resets.items()):
            out.write("  initial begin\n    %s = 1;\n    #0.2;\n    %s = 0;\n" % (reset, reset))
            out.write("    repeat (%d) @(posedge %s);\n    #0.2;\n    %s = 1;\n" % (cycles, clock, reset))
            out.write("    %s_released = 1;\n" % reset)
            out.write("    $display(\"%s released after %d %s cycles at %%0.1f ns\", $realtime);\n  end\n\n"
                      % (reset, cycles, clock))

        longest = max(cycles * clocks[clock] / clocks[main_clock] for clock, cycles in resets.values())
        total = int(longest) + 1 + CYCLES_AFTER_RESET
        out.write("  // Check each control output at every falling edge once its reset has acted\n")
        out.write("  int cycle;\n  int unknown;\n\n  initial begin\n    unknown = 0;\n")
        out.write("    for (cycle = 1; cycle <= %d; cycle++) begin\n      @(negedge %s);\n" % (total, main_clock))
        for port in controls:
            first_edge = level["first_edge"]
            if "late_ports" in level and re.match(level["late_ports"][0], port):
                first_edge = level["late_ports"][1]
            start = "%s_released" % level["after_release"][port] if port in level["after_release"] else "cycle >= %d" % first_edge
            out.write("      if (%s && $isunknown(%s)) begin\n        unknown++;\n" % (start, port))
            out.write("        $display(\"UNKNOWN %s %%b at cycle %%0d\", %s, cycle);\n      end\n" % (port, port))
        out.write("    end\n")
        out.write("    $display(\"CHECKED %d outputs over %%0d cycles, %%0d unknown values\", cycle - 1, unknown);\n"
                  % len(controls))
        out.write("    $finish;\n  end\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--library", required=True, help="file list entry of a model library, with {file}")
    args = parser.parse_args()

    for path in args.netlist + args.models:
        if not os.path.isfile(path):
            netlist.report("FAIL cannot run: %s is missing" % path)
            return 1
    os.makedirs(args.out, exist_ok=True)

    netlist.report("Reading %s" % " ".join(args.netlist))
    modules = netlist.read_modules(args.netlist)
    if args.top not in modules:
        netlist.report("FAIL cannot run: %s is not in the netlist" % args.top)
        return 1
    module = modules[args.top]
    level = LEVELS[args.top]
    controls = [port for port in module.ports
                if module.directions[port] == "output" and re.match(level["controls"], port)]
    netlist.report("Control outputs: %s" % " ".join(controls))

    bench = os.path.join(args.out, "reset_x_tb.sv")
    write_bench(bench, module, level, controls)
    aliases = os.path.join(args.out, "threshold_aliases.v")
    netlist.write_threshold_aliases(args.netlist, aliases)
    file_list = os.path.join(args.out, "files.f")
    netlist.write_file_list(file_list, args.netlist, args.models + [bench], aliases, args.library)
    log = os.path.join(args.out, "reset_x.log")
    resets = ", ".join("%s for %d %s cycles" % (reset, cycles, clock) for reset, (clock, cycles) in sorted(level["resets"].items()))
    netlist.report("Simulating %s from an unknown state, %s" % (args.top, resets))
    status = netlist.simulate(args.simulate, file_list, "reset_x_tb", log)

    failures = []
    checked = None
    unknown_lines = []
    with open(log) as handle:
        for line in handle:
            if line.startswith("UNKNOWN "):
                unknown_lines.append(line.strip())
            elif line.startswith("CHECKED "):
                checked = line.strip()
            elif "released after" in line:
                netlist.report("  " + line.strip())
    spans = {}
    for line in unknown_lines:
        words = line.split()
        first, last, count = spans.get(words[1], (int(words[-1]), 0, 0))
        spans[words[1]] = (first, int(words[-1]), count + 1)
    for name, (first, last, count) in sorted(spans.items()):
        netlist.report("  %s is unknown in %d checked cycles, from cycle %d to %d" % (name, count, first, last))
    if status != 0:
        failures.append("the simulation failed, see %s" % log)
    if checked is None:
        failures.append("the bench did not finish its checks, see %s" % log)
    else:
        netlist.report("  " + checked)
        if unknown_lines or not checked.endswith(" 0 unknown values"):
            names = sorted({line.split()[1] for line in unknown_lines})
            failures.append("control outputs are unknown after reset: %s" % " ".join(names))
    for failure in failures:
        netlist.report("FAIL " + failure)
    netlist.report("Four-state reset check of %s %s" % (args.top, "FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
