#!/usr/bin/env python3
"""Fail a layout stage on a structural fault or an unlisted timing miss."""
import argparse
import re
import sys

COUNTS = [
    "unmatched_constraints",
    "unconstrained_endpoints",
    "illegal_macros",
    "unconnected_supply_pins",
    "illegal_cell_placement",
]
REQUIRED = COUNTS + ["macros", "setup_slack_ps_clk_core", "setup_slack_ps_clk_link", "setup_slack_ps_clk_reg",
                     "setup_slack_ps_clk_shift"]
ROUTED_COUNTS = ["unrouted_nets", "router_violations"]
ROUTED = ROUTED_COUNTS + ["hold_slack_ps_clk_core", "hold_slack_ps_clk_link", "hold_slack_ps_clk_reg",
                          "hold_slack_ps_clk_shift_ss", "hold_slack_ps_clk_shift_ff"]


def read_report(path):
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?|none)", line)
            if not match:
                sys.exit(f"{path}:{number}: unreadable line: {line}")
            figures[match.group(1)] = match.group(2)
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--macros", type=int, default=24)
    arguments = parser.parse_args()

    figures = read_report(arguments.report)
    pending = read_pending(arguments.pending)
    failures = []
    required = REQUIRED + (ROUTED if arguments.stage == "routed" else [])
    for key in required:
        if key not in figures:
            failures.append(f"{key}: missing from the report")
    for key in COUNTS + ROUTED_COUNTS:
        if figures.get(key, "0") not in ("0",):
            failures.append(f"{key}: {figures[key]}")
    if figures.get("macros") not in (None, str(arguments.macros)):
        failures.append(f"macros: {figures['macros']} placed, {arguments.macros} expected")
    for key, value in figures.items():
        if not key.startswith(("setup_slack_ps_", "hold_slack_ps_")):
            continue
        if value == "none":
            failures.append(f"{key}: no timed path")
            continue
        row = f"{arguments.stage}_{key}"
        if float(value) < 0 and row not in pending:
            failures.append(f"{key}: {value} ps, and signoff/pending has no row {row}")
        elif float(value) < 0:
            print(f"listed {row}: {value} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"{arguments.stage}: every structural check passed, and every timing miss is listed")


if __name__ == "__main__":
    main()
