#!/usr/bin/env python3
# Hand-off constraints against the project's

import argparse
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            port, direction, setup, hold = line.rstrip("\n").split("\t")
            slacks[port] = (direction, setup, hold)
    return slacks


def worst(values):
    numbers = [float(value) for value in values if value != "none"]
    return f"{min(numbers):.1f}" if numbers else "none"


parser = argparse.ArgumentParser()
parser.add_argument("name", help="level, mode and corner, for the messages")
parser.add_argument("--project", required=True, help="port slacks with the project's constraints")
parser.add_argument("--handoff", required=True, help="port slacks with the hand-off constraints")
parser.add_argument("--log", required=True, help="log of the hand-off session")
parser.add_argument("--sdc", required=True, help="the hand-off constraints")
parser.add_argument("--other-log", action="append", default=[], help="log of a session that wrote or timed the project's constraints")
arguments = parser.parse_args()
faults = []

# Look for anything that needs the sign-off installation
with open(arguments.sdc) as handle:
    text = handle.read()
for pattern in (r"^\s*source\s", r"at_mean_arrival", r"mean_clock_arrival", r"/opt/signoff"):
    if re.search(pattern, text, re.MULTILINE):
        faults.append(f"the constraints hold '{pattern}'")

# Read the session's messages around the constraints
with open(arguments.log) as handle:
    log = handle.read().splitlines()
starts = [number for number, line in enumerate(log) if line.startswith("Reading constraints ")]
ends = [number for number, line in enumerate(log) if line.startswith("Read constraints ")]
if len(starts) != 1 or len(ends) != 1:
    faults.append("the session did not finish reading the constraints")
else:
    for line in log[starts[0] + 1:ends[0]]:
        if "WARNING" in line or "ERROR" in line or "Error" in line:
            faults.append(f"reading the constraints printed: {line.strip()}")
for path in [arguments.log] + arguments.other_log:
    with open(path) as handle:
        unmatched = [line.strip() for line in handle if "not found" in line]
    for line in unmatched[:5]:
        faults.append(f"{path}: {line}")
    if len(unmatched) > 5:
        faults.append(f"{path}: {len(unmatched) - 5} more objects not found")

# Compare every port's worst setup and hold slack
project = read_slacks(arguments.project)
handoff = read_slacks(arguments.handoff)
for port in sorted(set(project) ^ set(handoff)):
    faults.append(f"{port} is timed in one session only")
differences = 0
for port in sorted(set(project) & set(handoff)):
    if project[port] != handoff[port]:
        differences += 1
        if differences <= 20:
            faults.append(f"{port}: project setup {project[port][1]} hold {project[port][2]}, "
                          f"hand-off setup {handoff[port][1]} hold {handoff[port][2]}")
if differences > 20:
    faults.append(f"{differences - 20} more ports differ")

# Report the worst slack of each port group, by the name without its index
groups = {}
for port, (direction, setup, hold) in handoff.items():
    groups.setdefault((re.sub(r"\[\d+\]$", "", port), direction), []).append((setup, hold, project.get(port)))
for (group, direction), members in sorted(groups.items()):
    setups = [setup for setup, _, _ in members]
    holds = [hold for _, hold, _ in members]
    project_setups = [known[1] for _, _, known in members if known]
    project_holds = [known[2] for _, _, known in members if known]
    print(f"  {group:20s} {direction:6s} {len(members):4d} ports  setup {worst(project_setups):>8s} / {worst(setups):>8s} ps"
          f"  hold {worst(project_holds):>8s} / {worst(holds):>8s} ps")

# Summarize the data ports, leaving out the clocks
data = [values for values in handoff.values() if values[0] != "clock"]
timed = [values for values in data if values[1] != "none" or values[2] != "none"]
summary = (f"{arguments.name}: {len(timed)} of {len(data)} data ports timed, worst setup "
           f"{worst(values[1] for values in data)} ps, worst hold {worst(values[2] for values in data)} ps")
if faults:
    for fault in faults:
        print(f"  {fault}")
    print(f"FAIL {summary}, slacks differ at {differences} of {len(project)} ports")
    sys.exit(1)
print(f"PASS {summary}, every port's slack as with the project's constraints")
