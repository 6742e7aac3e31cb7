#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

PERIOD_NS = 10.0
EXTRA_CYCLES = 200


def trace_chains(flat, chains):
    """Follow each scan_in through buffers, inverters and scan flops to a scan_out"""
    outputs = {flat.find("scan_out[%d]" % chain): chain for chain in range(chains)}

    def next_stage(net):
        found = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in outputs:
                found.append(("port", outputs[current], inversions))
            for index, pin, _ in flat.loads.get(current, []):
                cell = flat.cells[index][0]
                if pin == "SI" and cell.startswith("SDF"):
                    found.append(("flop", index, inversions))
                elif netlist.is_buffer(cell) and pin == "A":
                    pending.append((flat.net(index, "Y"), inversions + netlist.is_inverter(cell)))
        return found

    traced = {}
    for chain in range(chains):
        start = flat.find("scan_in[%d]" % chain)
        stages = next_stage(start)
        length = 0
        inversions = 0
        seen = set()
        while len(stages) == 1 and stages[0][0] == "flop" and stages[0][1] not in seen:
            index = stages[0][1]
            seen.add(index)
            length += 1
            # Every SDFH and SDFL flop drives QN alone, so each stage inverts
            inversions += stages[0][2] + 1
            stages = next_stage(flat.net(index, "QN"))
        if len(stages) == 1 and stages[0][0] == "port" and stages[0][1] == chain:
            traced[chain] = (length, (inversions + stages[0][2]) % 2)
        else:
            traced[chain] = (length, None)
    return traced


def write_bench(path, module, chains, flush, shift, seed):
    clocks = [port for port in module.ports if port.startswith("clk")]
    resets = [port for port in module.ports if port.startswith("rst")]
    inputs = [port for port in module.ports if module.directions[port] == "input"
              and port not in clocks + resets + ["scan_en", "test_mode", "scan_in"]]
    with open(path, "w") as out:
        out.write("// Scan shift bench\n\n`timescale 1ns/1ps\n\nmodule scan_shift_tb;\n\n")
        out.write(netlist.declare_signals(module) + "\n\n")
        out.write("  %s dut (\n%s\n  );\n\n" % (module.name, netlist.connect_ports(module)))
        out.write("  // Shift clocks in phase\n  initial begin\n")
        for clock in clocks:
            out.write("    %s = 0;\n" % clock)
        out.write("    forever begin\n      #%.1f;\n" % (PERIOD_NS / 2))
        for clock in clocks:
            out.write("      %s = ~%s;\n" % (clock, clock))
        out.write("    end\n  end\n\n")
        out.write("  // Sample scan_out and drive scan_in at each falling edge\n")
        out.write("  int cycle;\n  bit [%d:0] pattern;\n\n  initial begin\n" % (chains - 1))
        out.write("    scan_en = 1;\n    test_mode = 1;\n    scan_in = '0;\n")
        for reset in resets:
            out.write("    %s = 1;\n" % reset)
        for port in inputs:
            out.write("    %s = '0;\n" % port)
        out.write("    void'($urandom(%d));\n" % seed)
        out.write("    $display(\"flushing zeros for %d cycles\");\n" % flush)
        out.write("    for (cycle = 0; cycle < %d; cycle++) begin\n" % (flush + shift))
        out.write("      @(negedge %s);\n" % clocks[0])
        out.write("      for (int chain = 0; chain < %d; chain++) pattern[chain] = cycle < %d ? 1'b0 : 1'($urandom);\n"
                  % (chains, flush))
        out.write("      if (cycle == %d) $display(\"shifting a random pattern for %d cycles\");\n" % (flush, shift))
        out.write("      $display(\"SHIFT %%0d %%b %%b\", cycle, scan_out[%d:0], pattern);\n" % (chains - 1))
        out.write("      scan_in[%d:0] = pattern;\n" % (chains - 1))
        out.write("    end\n    $display(\"SHIFT DONE\");\n    $finish;\n  end\n\nendmodule\n")


def judge(log, chains, traced, flush):
    """Learn each chain's polarity from the flush, then find the pattern at scan_out after exactly its length"""
    inputs = []
    outputs = []
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SHIFT (\d+) (\S+) (\S+)$", line.strip())
            if match:
                outputs.append(match.group(2)[::-1])
                inputs.append(match.group(3)[::-1])
            elif line.strip() == "SHIFT DONE":
                done = True
    failures = []
    if not done:
        return ["the simulation ended before the last shift"]
    for chain in chains:
        length, parity = traced[chain]
        flushed = outputs[flush - 1][chain]
        if flushed not in "01":
            failures.append("chain %d: scan_out is %s after %d zeros" % (chain, flushed, flush))
            continue
        polarity = int(flushed)
        mismatches = 0
        unknown = 0
        for cycle in range(flush, len(outputs)):
            seen = outputs[cycle][chain]
            source = cycle - length
            expected = polarity if source < flush else int(inputs[source][chain]) ^ polarity
            if seen not in "01":
                unknown += 1
            elif int(seen) != expected:
                mismatches += 1
        shifted = len(outputs) - flush
        verdict = "passes" if mismatches == unknown == 0 else "FAILS"
        netlist.report("  chain %2d: %4d flops, scan_out %s scan_in, %d of %d shifts wrong, %d unknown: %s"
                       % (chain, length, "inverts" if polarity else "follows", mismatches, shifted, unknown, verdict))
        if mismatches or unknown:
            failures.append("chain %d: %d mismatches and %d unknowns at scan_out" % (chain, mismatches, unknown))
        if parity is not None and parity != polarity:
            failures.append("chain %d: polarity %d differs from the %d inversions in the netlist" % (chain, polarity, parity))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--library", required=True, help="file list entry of a model library, with {file}")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + args.models:
        if not os.path.isfile(path):
            netlist.report("FAIL cannot run: %s is missing" % path)
            return 1
    os.makedirs(args.out, exist_ok=True)

    # Trace the chains in the netlist
    netlist.report("Reading %s" % " ".join(args.netlist))
    modules = netlist.read_modules(args.netlist)
    module = modules[args.top]
    flat = netlist.Flat(modules, args.top)
    # Leave the spare flops out, since they stay off the chains until a change connects them
    spare_flops = sum(1 for cell, name, _ in flat.cells if netlist.is_flop(cell) and netlist.is_spare(name))
    scan_flops = sum(1 for cell, name, _ in flat.cells if cell.startswith("SDF") and not netlist.is_spare(name))
    plain_flops = sum(1 for cell, name, _ in flat.cells
                      if netlist.is_flop(cell) and not cell.startswith("SDF") and not netlist.is_spare(name))
    width = netlist.port_width(module, "scan_in")
    netlist.report("%d scan flops, %d flops without scan, %d spare flops left out, %d chain ports"
                   % (scan_flops, plain_flops, spare_flops, width))
    failures = []
    if width != args.chains:
        failures.append("the netlist has %d chain ports, not %d" % (width, args.chains))
    traced = trace_chains(flat, width)
    stitched = [chain for chain in range(width) if traced[chain][1] is not None]
    for chain in range(width):
        if traced[chain][1] is None:
            failures.append("chain %d: no chain joins scan_in[%d] to scan_out[%d] in the netlist" % (chain, chain, chain))
    on_chains = sum(traced[chain][0] for chain in stitched)
    if on_chains != scan_flops:
        failures.append("%d of %d scan flops are on no chain" % (scan_flops - on_chains, scan_flops))
    if plain_flops:
        failures.append("%d flops have no scan input" % plain_flops)
    if not stitched:
        failures.append("no chain is stitched")
        for failure in failures:
            netlist.report("FAIL " + failure)
        return 1

    # Write and run the shift bench
    longest = max(traced[chain][0] for chain in stitched)
    flush = longest + 8
    shift = longest + EXTRA_CYCLES
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, module, width, flush, shift, args.seed)
    aliases = os.path.join(args.out, "threshold_aliases.v")
    netlist.write_threshold_aliases(args.netlist, aliases)
    file_list = os.path.join(args.out, "files.f")
    netlist.write_file_list(file_list, args.netlist, args.models + [bench], aliases, args.library)
    log = os.path.join(args.out, "scan_shift.log")
    netlist.report("Shifting %d chains at %.0f MHz, longest %d flops, %d cycles" % (len(stitched), 1e3 / PERIOD_NS, longest, flush + shift))
    if netlist.simulate(args.simulate, file_list, "scan_shift_tb", log) != 0:
        failures.append("the simulation failed, see %s" % log)
    else:
        failures += judge(log, stitched, traced, flush)

    for failure in failures:
        netlist.report("FAIL " + failure)
    broken = {int(failure.split()[1].rstrip(":")) for failure in failures if failure.startswith("chain ")}
    netlist.report("Scan shift check %s: %d of %d chains shift" % ("FAILED" if failures else "passed", width - len(broken), width))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
