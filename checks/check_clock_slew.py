#!/usr/bin/env python3
"""Holds the slew at the flop clock pins to the transition limit that the constraints set on clocks, if any."""

import argparse
import os
import re
import shlex

from reports import InputError, Verdict, read_clocks, read_lines, run

UNITS = re.compile(r"set_cmd_units\b.*-time\s+(ps|ns)\b")
CLOCK_OBJECTS = re.compile(r"^\[(current_design|all_clocks|get_clocks\b.*)\]$")


def commands(path, seen):
    """Logical lines of an SDC file and of the files that it sources, joined where they continue."""
    if path in seen:
        return []
    seen.add(path)
    lines = []
    for number, line in enumerate(read_lines(path), 1):
        if lines and lines[-1][2].endswith("\\"):
            lines[-1] = (lines[-1][0], lines[-1][1], lines[-1][2][:-1] + " " + line.strip())
        else:
            lines.append((path, number, line.strip()))
    result = []
    for source, number, text in lines:
        result.append((source, number, text))
        match = re.match(r"^source\s+(\S+)$", text)
        if match:
            result.extend(commands(os.path.normpath(match.group(1)), seen))
    return result


def clock_limits(paths):
    limits = []
    unit = None
    seen = set()
    for path in paths:
        for source, number, text in commands(path, seen):
            match = UNITS.search(text)
            if match:
                unit = match.group(1)
            if not text.startswith("set_max_transition"):
                continue
            words = re.findall(r"\[[^\]]*\]|\S+", text)
            flags = [word for word in words[1:] if word.startswith("-")]
            values = [word for word in words[1:] if not word.startswith("-")]
            if len(values) != 2 or set(flags) - {"-clock_path", "-data_path", "-rise", "-fall"}:
                raise InputError(f"{source}:{number}: transition limit not understood: {text}")
            try:
                value = float(values[0])
            except ValueError:
                raise InputError(f"{source}:{number}: transition limit not understood: {text}")
            if "-data_path" in flags and "-clock_path" not in flags:
                continue
            if "-clock_path" in flags or CLOCK_OBJECTS.match(values[1]):
                if unit is None:
                    raise InputError(f"{source}:{number}: a transition limit before set_cmd_units gives its unit")
                limits.append((f"{source}:{number}", value * (1000.0 if unit == "ns" else 1.0)))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", required=True, help="constraints of a mode, read from the project root")
    parser.add_argument("reports", nargs="+", help="clock reports, one for each mode and corner")
    args = parser.parse_args()
    verdict = Verdict()

    limits = clock_limits(args.sdc)
    reports = [read_clocks(path) for path in args.reports]
    if not limits:
        verdict.note(f"{' and '.join(args.sdc)} (with what they source) set no transition limit on clock pins, "
                     "so none is checked")
    for report in reports:
        for port, tree in report["trees"].items():
            where = f"{port} {report['mode']} {report['corner']}"
            if not limits:
                verdict.note(f"flop clock-pin slew {where}: worst {tree['slew']:.1f} ps")
                continue
            origin, limit = min(limits, key=lambda entry: entry[1])
            verdict.item(f"clock-pin slew {where}", tree["slew"] <= limit,
                         f"worst {tree['slew']:.1f} ps (limit {limit:g} ps, {origin})")
    verdict.finish()


if __name__ == "__main__":
    run(main)
