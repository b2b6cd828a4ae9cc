#!/usr/bin/env python3
import argparse
import re
import sys

PITCH = 40.0
STRIPE = re.compile(r"(?:NEW|ROUTED)\s+M9\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_straps(path):
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("SPECIALNETS"):
                inside = True
            elif text.startswith("END SPECIALNETS"):
                inside = False
            elif inside and text.startswith("- "):
                net = text.split()[1]
            elif inside and net in straps and " M9 " in f" {text} ":
                match = STRIPE.search(text)
                if not match:
                    raise SystemExit(f"{path}: M9 wire of {net} not understood: {text}")
                x1, y1, x2, y2 = (int(value) for value in match.groups())
                if x1 != x2:
                    raise SystemExit(f"{path}: M9 strap of {net} is not vertical: {text}")
                straps[net].append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    for name, found in straps.items():
        if not found:
            raise SystemExit(f"{path}: no M9 strap on {name}")
    return straps


# The parent's bumps stand at a pitch of 40 um for each net, the VSS array half a pitch off the VDD array in
# both directions. A bump's pad is 16 um across, and it feeds every M9 strap of its net under the pad, at
# points 2 um apart along the strap, or the nearest strap where none lies under it.
PAD = 16.0
STEP = 2.0


def feed_points(straps, offset):
    xs = sorted({x for x, _, _ in straps})
    bottom = max(low for _, low, _ in straps)
    top = min(high for _, _, high in straps)
    points = []
    column = xs[0] + offset
    while column <= xs[-1] + PITCH / 2:
        under = [x for x in xs if abs(x - column) <= PAD / 2] or [min(xs, key=lambda strap: abs(strap - column))]
        row = bottom + PITCH / 2 + offset
        while row <= top - PITCH / 4:
            for x in under:
                for step in range(int(PAD / STEP) + 1):
                    points.append((x, row - PAD / 2 + step * STEP))
            row += PITCH
        column += PITCH
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()
    straps = read_straps(arguments.def_file)
    lines = [
        "# Feed points of the drop analysis: the pads of the parent's bumps, 40 um apart for each net, on the M9 straps.",
        "# Written by signoff/power_sources.py from the floorplan's power grid; do not edit by hand.",
        "[power]",
    ]
    for index, net in enumerate(("VDD", "VSS")):
        points = feed_points(straps[net], index * PITCH / 2)
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
        print(f"{net}: {len(points)} feed points", file=sys.stderr)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
