#!/usr/bin/env python3
import argparse
import json
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser(description="Write the job file of the equivalence check.")
parser.add_argument("--design", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", action="append", required=True)
parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
parser.add_argument("--hints")
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--memory-gb", type=int, required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.design))
clocks = [clock["port"] for clock in design["clocks"]]
if not clocks:
    sys.exit(f"{arguments.design} lists no clock")

constants = {}
for item in arguments.constant:
    port, _, value = item.partition("=")
    if value not in ("0", "1"):
        sys.exit(f"constant {item} is not PORT=0 or PORT=1")
    constants[port] = value

boxes = arguments.reference + ".boxes"
lines = [
    "input_paths:",
    f"  - {quoted([arguments.reference, boxes])}",
    f"  - {quoted([arguments.netlist, boxes])}",
    f"verilog_design1_top: '{design['top']}'",
    f"verilog_design2_top: '{design['top']}'",
    f"liberty_files: {quoted(arguments.lib)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(clocks)}",
]

# held inputs
if constants:
    lines.append("constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}")

# The pulse and race guards cannot be used with several clocks, so they are turned off. Glitches on clocks
# and clears, and the clock domain crossings, are therefore not checked here.
if len(clocks) > 1:
    lines.append("control_rule: off")

# search and budgets
if arguments.hints:
    lines.append(f"hints: {quoted([arguments.hints])}")
lines += [
    f"threads: {arguments.threads}",
    f"budget_wall_s: {arguments.wall}",
    f"budget_rss_gb: {arguments.memory_gb}",
    f"log_file: '{arguments.log}'",
    f"report_json: '{arguments.report}'",
]

print("\n".join(lines))
