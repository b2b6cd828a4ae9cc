#!/usr/bin/env python3
"""Holds the share of SLVT cells among the standard cells of the routed layout."""

import argparse
import re

from reports import InputError, Verdict, read_cells, is_logic, run

THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell report of the routed layout")
    parser.add_argument("--limit", type=float, required=True, help="most SLVT cells, in percent")
    args = parser.parse_args()
    verdict = Verdict()

    database, _, masters = read_cells(args.cells)
    counts = {"L": 0, "R": 0, "SL": 0}
    for name, master in masters.items():
        if not is_logic(name, master):
            continue
        match = THRESHOLD.search(name)
        if not match:
            raise InputError(f"{args.cells}: no threshold voltage in the name of {name}")
        counts[match.group(1)] += master["count"]
    total = sum(counts.values())
    if not total:
        raise InputError(f"{args.cells}: no standard cells")
    share = 100.0 * counts["SL"] / total
    verdict.item("SLVT share", share <= args.limit,
                 f"{counts['SL']} of {total} cells, {share:.2f}% (limit {args.limit:g}%; LVT {counts['L']}, "
                 f"RVT {counts['R']}) on {database}")
    verdict.finish()


if __name__ == "__main__":
    run(main)
