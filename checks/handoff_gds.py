#!/usr/bin/env python3
"""Reads the hand-off GDS back: top cell, outline against the routed DEF, and the SRAM masters without layout."""

import argparse
import re
import sys

import klayout.db


def design_outline(def_path):
    units = None
    with open(def_path) as design:
        for line in design:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"FAIL def {def_path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--masters", nargs="+", required=True)
    parser.add_argument("--allow-empty", required=True, help="pattern of masters that ship no layout")
    args = parser.parse_args()

    outline = design_outline(args.def_path)
    view = f"gds {args.gds.rsplit('/', 1)[-1]}"
    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL {view}: not read ({str(error).splitlines()[0]})")
        return 1

    failed = False

    def judge(passed, text):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {view}: {text}")
        failed = failed or not passed

    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [args.top], f"top cells {' '.join(tops) or 'none'}")
    if tops != [args.top]:
        return 1
    top = layout.top_cells()[0]
    box = top.dbbox()
    corners = (box.left, box.bottom, box.right, box.top)
    judge(all(abs(a - b) < 0.001 for a, b in zip(corners, outline)),
          f"outline {box.width():.2f} x {box.height():.2f} um at ({box.left:.2f}, {box.bottom:.2f}),"
          f" die {outline[2] - outline[0]:.2f} x {outline[3] - outline[1]:.2f} um")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    allowed = re.compile(args.allow_empty)
    for master in args.masters:
        index = layout.cell_by_name(master) if layout.has_cell(master) else None
        count = placed.get(master, 0)
        if index is None:
            judge(False, f"{master} not in the layout")
            continue
        empty = layout.cell(index).is_empty()
        if empty:
            judge(allowed.fullmatch(master) is not None, f"{master} x {count} has no layout inside, allowed empty")
        else:
            judge(True, f"{master} x {count} has layout")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
