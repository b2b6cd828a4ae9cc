#!/usr/bin/env python3
"""Holds the area of the hold buffers that timing repair inserted to a share of the standard-cell area."""

import argparse

from reports import Verdict, read_cells, is_logic, run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell report of the routed layout")
    parser.add_argument("--limit", type=float, required=True, help="share of the standard-cell area, in percent")
    args = parser.parse_args()
    verdict = Verdict()

    database, _, masters = read_cells(args.cells)
    logic = {name: master for name, master in masters.items() if is_logic(name, master)}
    cell_area = sum(m["area"] * m["count"] for m in logic.values())
    hold_area = sum(m["area"] * m["hold"] for m in logic.values())
    hold_count = sum(m["hold"] for m in logic.values())
    if not cell_area:
        raise ValueError(f"{args.cells}: no standard cells")
    if not hold_count:
        verdict.note(f"{database} has no cell named as a hold buffer")
    share = 100.0 * hold_area / cell_area
    verdict.item("hold buffer area", share < args.limit,
                 f"{hold_count} buffers, {hold_area:.1f} of {cell_area:.1f} um2, {share:.2f}% "
                 f"(limit under {args.limit:g}%) on {database}")
    verdict.finish()


if __name__ == "__main__":
    run(main)
