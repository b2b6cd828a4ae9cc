#!/usr/bin/env python3
"""Holds the starting and the routed utilization of the layout to their targets."""

import argparse

from reports import Verdict, read_cells, is_logic, is_macro, run


def areas(path):
    database, core, masters = read_cells(path)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(m["area"] * m["count"] for name, m in masters.items() if is_logic(name, m))
    macro_area = sum(m["area"] * m["count"] for m in masters.values() if is_macro(m))
    if core_area <= 0 or cell_area <= 0:
        raise ValueError(f"{path}: empty core or no standard cells")
    return database, core_area, cell_area, macro_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="cell report of the floorplan")
    parser.add_argument("--routed", required=True, help="cell report of the routed layout")
    parser.add_argument("--start", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="bounds of the starting utilization, in percent")
    parser.add_argument("--growth", type=float, required=True,
                        help="most growth of the standard-cell area from the floorplan to routing, in percent")
    args = parser.parse_args()
    verdict = Verdict()

    database, core_area, cell_area, macro_area = areas(args.floorplan)
    start = 100.0 * (cell_area + macro_area) / core_area
    low, high = args.start
    verdict.item("starting utilization", low <= round(start, 2) <= high,
                 f"{start:.2f}% on {database} ((cells {cell_area:.1f} + macros {macro_area:.1f}) / core {core_area:.1f} um2), "
                 f"target {low:g} to {high:g}%; cells fill {100.0 * cell_area / (core_area - macro_area):.2f}% "
                 f"of the core less the macros")

    routed_database, routed_core, routed_cells, routed_macros = areas(args.routed)
    if abs(routed_core - core_area) > 0.01 or abs(routed_macros - macro_area) > 0.01:
        verdict.item("same core", False, f"core {routed_core:.1f} um2 and macros {routed_macros:.1f} um2 on "
                     f"{routed_database}, against {core_area:.1f} and {macro_area:.1f} on {database}")
    routed = 100.0 * (routed_cells + routed_macros) / routed_core
    bound = 100.0 * (cell_area * (1 + args.growth / 100.0) + macro_area) / core_area
    verdict.item("routed utilization", routed <= bound,
                 f"{routed:.2f}% on {routed_database} (cells {routed_cells:.1f} um2, "
                 f"{100.0 * (routed_cells / cell_area - 1):+.1f}% from the floorplan), bound {bound:.2f}% "
                 f"({args.growth:g}% growth); cells fill {100.0 * routed_cells / (routed_core - routed_macros):.2f}% "
                 f"of the core less the macros")
    verdict.finish()


if __name__ == "__main__":
    run(main)
