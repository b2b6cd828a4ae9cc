#!/usr/bin/env python3
"""Writes the achieved offsets and the paths they serve into Scheduled clock offsets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

from check_offsets import CORNER_COLUMNS, read_plan, simple_tables, sink_pins  # noqa: E402
from reports import InputError, number, read_clocks, read_lines  # noqa: E402

HEADING = "Achieved offsets"
REFERENCE = "clk_core"
PATH = re.compile(r"^path (\S+) (into|out) (setup|hold) slack (\S+) from (\S+) to (\S+)$")
NO_PATH = re.compile(r"^path (\S+) out (setup|hold) none$")
GROUP = re.compile(r"^group (\S+) pins (\d+)$")


class ItemError(Exception):
    def __init__(self, item, detail):
        super().__init__(detail)
        self.item = item


def reading(item, read, *args):
    try:
        return read(*args)
    except InputError as error:
        raise ItemError(item, str(error))


def read_paths(path):
    report = {"groups": {}, "paths": {}}
    for line in read_lines(path):
        if not line.strip():
            continue
        key, _, rest = line.partition(" ")
        if key in ("mode", "corner", "database", "parasitics") and rest:
            report[key] = rest
            continue
        match = GROUP.match(line)
        if match:
            report["groups"][match[1]] = int(match[2])
            continue
        match = PATH.match(line)
        if match:
            group, side, check, slack, start, end = match.groups()
            report["paths"][group, side, check] = {
                "slack": number(slack, path, line), "start": start.replace("\\", ""), "end": end.replace("\\", "")}
            continue
        match = NO_PATH.match(line)
        if match:
            report["paths"][match[1], "out", match[2]] = None
            continue
        raise InputError(f"{path}: line not understood: {line}")
    for key in ("mode", "corner", "parasitics"):
        if key not in report:
            raise InputError(f"{path}: no {key} line")
    return report


def by_corner(paths, kind, read):
    reports = {}
    for path in paths:
        report = reading(f"{kind} report", read, path)
        if report["corner"] in reports:
            raise ItemError(f"{kind} report", f"{path}: a second report of corner {report['corner']}")
        reports[report["corner"]] = report
    return reports


def achieved(plan, clocks):
    rows = {}
    for name, offset in plan.items():
        rows[name] = {}
        for corner in CORNER_COLUMNS:
            if corner not in clocks:
                raise ItemError(f"clocks {corner}", "no clock report of this corner")
            report = clocks[corner]
            if REFERENCE not in report["trees"]:
                raise ItemError(f"clocks {corner}", f"no line for the tree {REFERENCE}")
            pins = sink_pins(report, offset)
            if len(pins) != offset["count"]:
                raise ItemError(f"offset {name} {corner}", f"{len(pins)} {offset['pin']} pins of {offset['kind']} "
                                f"SRAMs in the clock report, the plan names {offset['count']}")
            reference = report["trees"][REFERENCE]["mean"]
            planned = offset["planned"][corner]
            worst = max((pin["arrival"] - reference for pin in pins), key=lambda value: abs(value - planned))
            spread = [pin["arrival"] - reference for pin in pins]
            rows[name][corner] = (worst, worst - planned, min(spread), max(spread))
    return rows


def group_path(report, name, side, check):
    key = (name, side, check)
    if name not in report["groups"] or key not in report["paths"]:
        raise ItemError(f"paths {name} {report['corner']}", f"no {check} line {side} the group's SRAMs")
    return report["paths"][key]


# A late clock at an SRAM gives setup to the paths into it and takes hold from them, and takes setup from the
# paths out of it. An early clock does the reverse, so the side it serves is the one out of the SRAM.
def served(plan, paths):
    for corner in ("ss", "ff"):
        if corner not in paths:
            raise ItemError(f"paths {corner}", "no path report of this corner")
    rows = {}
    for name, offset in plan.items():
        setup = {side: group_path(paths["ss"], name, side, "setup") for side in ("into", "out")}
        hold = {side: group_path(paths["ff"], name, side, "hold") for side in ("into", "out")}
        sign = offset["planned"]["ss"]
        if sign:
            side = "into" if sign > 0 else "out"
            other = "out" if side == "into" else "into"
            rows[name] = {"setup side": side, "setup": setup[side], "other": setup[other],
                          "hold side": side, "hold": hold[side]}
            continue
        present = [side for side in ("into", "out") if setup[side]]
        setup_side = min(present, key=lambda side: setup[side]["slack"])
        hold_side = min((side for side in ("into", "out") if hold[side]), key=lambda side: hold[side]["slack"])
        other = [side for side in present if side != setup_side]
        rows[name] = {"setup side": setup_side, "setup": setup[setup_side],
                      "other": setup[other[0]] if other else None, "hold side": hold_side, "hold": hold[hold_side]}
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def signed(value, style):
    return f"{value:+{style}}" if value else "0"


def side_name(side, zero):
    text = "into" if side == "into" else "out of"
    return f"{text} (worse)" if zero else text


def literal(name):
    return f"``{name}``"


def section(plan, reasons, offsets, paths, clocks, path_reports, run, commit):
    lines = [HEADING, "-" * len(HEADING), ""]
    lines.append(f"The figures below are generated by doc/offset_table.py from the reports of run {run} (flow of "
                 f"commit {commit}), the clock reports of mode func at SS, TT and FF and the offset path reports at "
                 f"SS and FF, all on routed parasitics. The achieved value of a group is the value of its member "
                 f"farthest from plan, against the mean {REFERENCE} arrival at the registers.")
    lines.append("")
    header = ["Group", "Plan SS/TT/FF (ps)", "Members at SS (ps)"]
    for corner in CORNER_COLUMNS:
        header += [CORNER_COLUMNS[corner], "From plan"]
    rows = []
    for name, offset in plan.items():
        low, high = offsets[name]["ss"][2:]
        row = [name, "/".join(signed(offset["planned"][corner], "g") for corner in CORNER_COLUMNS),
               f"{low:+.1f} to {high:+.1f}"]
        for corner in CORNER_COLUMNS:
            value, distance = offsets[name][corner][:2]
            row += [f"{value:+.1f}", f"{distance:+.1f}"]
        rows.append(row)
    lines += table(header, rows)
    lines.append("")
    lines.append("A late offset serves setup into the SRAMs and costs hold into them, and an early offset serves "
                 "setup out of the SRAMs and costs hold out of them. The table gives the worst setup path at SS on "
                 "the side that the offset serves, the worst setup slack at SS on the other side, and the worst "
                 "hold slack at FF on the side that the offset costs. A group without an offset is given on its "
                 "worse side for setup and for hold.")
    lines.append("")
    header = ["Group", "Side", "Start point (SS)", "End point (SS)", "Setup SS (ps)", "Other side SS (ps)",
              "Hold side", "Hold FF (ps)"]
    rows = []
    for name, offset in plan.items():
        zero = offset["planned"]["ss"] == 0
        row = paths[name]
        other = f"{row['other']['slack']:.1f}" if row["other"] else "no path"
        rows.append([name, side_name(row["setup side"], zero), literal(row["setup"]["start"]),
                     literal(row["setup"]["end"]),
                     f"{row['setup']['slack']:.1f}", other, side_name(row["hold side"], zero),
                     f"{row['hold']['slack']:.1f}"])
    lines += table(header, rows)
    notes = []
    for name, offset in plan.items():
        if offset["planned"]["ss"] == 0:
            reason = reasons.get(name, "")
            notes.append(f"{name} has no offset ({reason})." if reason else f"{name} has no offset.")
        if not paths[name]["other"]:
            notes.append(f"No path leaves the {name} SRAMs on their clock.")
    faulted = sorted({report["corner"] for report in [*clocks.values(), *path_reports.values()]
                      if report["parasitics"] != "clean"})
    if faulted:
        notes.append(f"The extraction refused the layout at {', '.join(faulted)}, and those figures were taken "
                     f"with its faults kept.")
    if notes:
        lines += ["", " ".join(notes)]
    return lines


def plan_reasons(path):
    for header, rows in simple_tables(path):
        if header[:1] == ["Offset"] and "Reason" in header:
            return {row[0]: row[header.index("Reason")] for _, row in rows}
    return {}


def write_section(path, lines):
    text = read_lines(path)
    for index, line in enumerate(text[:-1]):
        if line == HEADING and set(text[index + 1]) == {"-"}:
            end = next((number for number in range(index + 2, len(text) - 1)
                        if text[number] and set(text[number + 1]) in ({"-"}, {"="})
                        and len(text[number + 1]) >= len(text[number])), len(text))
            text = text[:index] + lines + ([""] + text[end:] if end < len(text) else [])
            break
    else:
        text += [""] + lines
    Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="document with the offset table")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock reports of mode func at SS, TT and FF")
    parser.add_argument("--paths", nargs="+", required=True, help="offset path reports at SS and FF")
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--commit", required=True, help="commit of the flow that made the layout")
    parser.add_argument("--write", help="document whose section is replaced, instead of printing it")
    args = parser.parse_args()

    plan = reading("plan", read_plan, args.plan)
    reasons = reading("plan", plan_reasons, args.plan)
    clocks = by_corner(args.clocks, "clocks", read_clocks)
    path_reports = by_corner(args.paths, "paths", read_paths)
    for corner, report in path_reports.items():
        extra = sorted(set(report["groups"]) - set(plan))
        if extra:
            raise ItemError(f"paths {extra[0]} {corner}", "a group that the plan does not name")
    lines = section(plan, reasons, achieved(plan, clocks), served(plan, path_reports), clocks, path_reports,
                    args.run, args.commit)
    if args.write:
        write_section(args.write, lines)
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except ItemError as error:
        print(f"FAIL {error.item}: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}")
        sys.exit(2)
