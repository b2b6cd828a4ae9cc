#!/usr/bin/env python3
"""Holds insertion delay, skew and the match to clk_core of each clock tree to their limits, a mode and corner a
report. In a mode where one clock drives every tree, the skew limit also holds across all their flops."""

import argparse

from reports import Verdict, read_clocks, parasitics_item, run

EXPECTED_CLOCK = {"func": None, "shift": "clk_shift"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="clock reports, one for each mode and corner")
    parser.add_argument("--insertion", type=float, required=True, help="latest flop clock arrival, in ps")
    parser.add_argument("--insertion-trees", nargs="+", required=True, help="trees held to the insertion limit")
    parser.add_argument("--skew", type=float, required=True, help="spread of the flop clock arrivals, in ps")
    parser.add_argument("--trees", nargs="+", required=True, help="every tree, by its root port")
    parser.add_argument("--match", type=float, required=True,
                        help="largest difference of a tree's mean flop clock arrival from that of clk_core, in ps")
    args = parser.parse_args()
    verdict = Verdict()

    for path in args.reports:
        report = read_clocks(path)
        mode, corner = report["mode"], report["corner"]
        parasitics_item(verdict, report)
        for port in args.trees:
            tree = report["trees"].get(port)
            if tree is None:
                verdict.item(f"tree {port} {mode} {corner}", False, f"{path} has no line for this tree")
                continue
            clock = EXPECTED_CLOCK.get(mode) or port
            if tree["clock"] != clock:
                verdict.item(f"tree {port} {mode} {corner}", False, f"clocked by {tree['clock']}, not {clock}")
            where = f"{port} {mode} {corner}"
            if port in args.insertion_trees:
                verdict.item(f"insertion {where}", tree["latest"] <= args.insertion,
                             f"by {tree['clock']}, latest {tree['latest']:.1f} ps, mean {tree['mean']:.1f} ps over {tree['flops']} flops "
                             f"(limit {args.insertion:g})")
            spread = tree["latest"] - tree["earliest"]
            verdict.item(f"skew {where}", spread <= args.skew,
                         f"by {tree['clock']}, {spread:.1f} ps from {tree['earliest']:.1f} to {tree['latest']:.1f} (limit {args.skew:g})")
        # one domain in mode shift
        domain = EXPECTED_CLOCK.get(mode)
        trees = [report["trees"][port] for port in args.trees if port in report["trees"]]
        if domain and len(trees) == len(args.trees):
            earliest = min(trees, key=lambda tree: tree["earliest"])
            latest = max(trees, key=lambda tree: tree["latest"])
            spread = latest["latest"] - earliest["earliest"]
            names = {id(tree): port for port, tree in report["trees"].items()}
            verdict.item(f"skew {domain} domain {mode} {corner}", spread <= args.skew,
                         f"{spread:.1f} ps from {earliest['earliest']:.1f} ({names[id(earliest)]} tree) to "
                         f"{latest['latest']:.1f} ({names[id(latest)]} tree) over {len(trees)} trees "
                         f"(limit {args.skew:g})")
        # the trees are matched to the clk_core tree, which only the mean arrivals show
        if "clk_core" in report["trees"]:
            core = report["trees"]["clk_core"]["mean"]
            for port, tree in report["trees"].items():
                if port != "clk_core":
                    difference = tree["mean"] - core
                    verdict.item(f"match {port} {mode} {corner}", abs(difference) <= args.match,
                                 f"mean arrival {difference:+.1f} ps against clk_core (limit {args.match:g})")
    verdict.finish()


if __name__ == "__main__":
    run(main)
