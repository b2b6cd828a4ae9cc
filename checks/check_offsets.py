#!/usr/bin/env python3
"""Holds each scheduled clock offset to its plan in the offset table of the documentation."""

import argparse
import re

from reports import InputError, Verdict, read_clocks, read_lines, parasitics_item, run

CORNER_COLUMNS = {"ss": "SS (ps)", "tt": "TT (ps)", "ff": "FF (ps)"}
SINKS = re.compile(r"^(\w+) of the (\d+) (\w+) SRAMs$")
VALUE = re.compile(r"^[+-]?\d+(\.\d+)?$")


def simple_tables(path):
    """The simple tables of a reStructuredText file, each a header and rows of cells."""
    lines = read_lines(path)
    border = re.compile(r"^=+( +=+)+$")
    tables = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        ends = [i for i in range(index + 1, len(lines)) if lines[i] == lines[index]][:2]
        if len(ends) < 2:
            raise InputError(f"{path}:{index + 1}: a table without its closing border")

        def cells(line):
            return [line[start:end if n + 1 < len(spans) else None].strip() for n, (start, end) in enumerate(spans)]

        header = cells(lines[index + 1])
        rows = []
        for number in range(ends[0] + 1, ends[1]):
            line = lines[number]
            if not line.strip():
                continue
            outside = "".join(line[spans[n][1]:spans[n + 1][0]] for n in range(len(spans) - 1))
            if outside.strip():
                raise InputError(f"{path}:{number + 1}: text between the columns: {line}")
            row = cells(line)
            if row[0]:
                rows.append((number + 1, row))
            elif rows:
                rows[-1] = (rows[-1][0], [" ".join(filter(None, pair)) for pair in zip(rows[-1][1], row)])
            else:
                raise InputError(f"{path}:{number + 1}: a continued row without its start: {line}")
        tables.append((header, rows))
        index = ends[1] + 1
    return tables


def read_plan(path):
    for header, rows in simple_tables(path):
        if header[:1] != ["Offset"]:
            continue
        missing = [name for name in ["Sinks", *CORNER_COLUMNS.values()] if name not in header]
        if missing:
            raise InputError(f"{path}: the offset table has no column {', '.join(missing)}")
        plan = {}
        for number, row in rows:
            cells = dict(zip(header, row))
            sinks = SINKS.match(cells["Sinks"])
            values = [cells[CORNER_COLUMNS[corner]] for corner in CORNER_COLUMNS]
            if not sinks or not all(VALUE.match(value) for value in values):
                raise InputError(f"{path}:{number}: offset row not understood: {' | '.join(row)}")
            pin, count, kind = sinks.groups()
            plan[cells["Offset"]] = {
                "pin": pin, "count": int(count), "kind": kind,
                "planned": {corner: float(value) for corner, value in zip(CORNER_COLUMNS, values)}}
        if not plan:
            raise InputError(f"{path}: the offset table has no rows")
        return plan
    raise InputError(f"{path}: no table whose first column is Offset")


def sink_pins(report, offset):
    """SRAM clock pins of an offset group: the pin name, and the SRAM kind as a level of the instance path."""
    kind = re.compile(rf"(^|\.)u_(sram_)?{offset['kind']}(\.|$)")
    pins = []
    for macro in report["macros"]:
        instance, _, pin = macro["pin"].replace("\\", "").rpartition("/")
        if pin == offset["pin"] and kind.search(instance):
            pins.append(macro)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="document with the offset table")
    parser.add_argument("--tolerance", type=float, required=True, help="largest distance from the plan, in ps")
    parser.add_argument("--reference", required=True, help="tree whose mean flop arrival the offsets count from")
    parser.add_argument("reports", nargs="+", help="clock reports of the functional mode, one for each corner")
    args = parser.parse_args()
    verdict = Verdict()

    plan = read_plan(args.plan)
    for path in args.reports:
        report = read_clocks(path)
        corner = report["corner"]
        if corner not in CORNER_COLUMNS:
            raise InputError(f"{path}: corner {corner} has no column in the plan")
        if args.reference not in report["trees"]:
            raise InputError(f"{path}: no line for the tree {args.reference}")
        parasitics_item(verdict, report)
        reference = report["trees"][args.reference]["mean"]
        for name, offset in plan.items():
            planned = offset["planned"][corner]
            pins = sink_pins(report, offset)
            if len(pins) != offset["count"]:
                verdict.item(f"offset {name} {corner}", False,
                             f"{len(pins)} {offset['pin']} pins of {offset['kind']} SRAMs found, "
                             f"the plan names {offset['count']}")
                continue
            achieved = [pin["arrival"] - reference for pin in pins]
            worst = max(achieved, key=lambda value: abs(value - planned))
            verdict.item(f"offset {name} {corner}", abs(worst - planned) <= args.tolerance,
                         f"planned {planned:+g} ps, {len(pins)} pins from {min(achieved):+.1f} to "
                         f"{max(achieved):+.1f} ps, worst {worst - planned:+.1f} from plan "
                         f"(tolerance {args.tolerance:g}), against the mean {args.reference} arrival "
                         f"{reference:.1f} ps")
    verdict.finish()


if __name__ == "__main__":
    run(main)
