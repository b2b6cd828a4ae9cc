"""Scan chains of the ECO layout: the base's chains with each new flop behind its sibling."""
import argparse
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--inserted", required=True, help="sibling, then the new flops behind it, a line each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = tomllib.loads(Path(args.base).read_text())["chain"]
    behind = {}
    for line in Path(args.inserted).read_text().splitlines():
        words = [word.strip("{}") for word in line.split()]
        if words:
            behind[words[0]] = words[1:]

    placed = set()
    lines = ["# chains from scan_in to scan_out, by instance name without escapes",
             "# each flop inverts, since SDFH has only QN",
             "# written by eco/scan_chains.py from the base's chains and the flops that the ECO added", ""]
    for chain in chains:
        flops = []
        for flop in chain["flops"]:
            flops.append(flop)
            flops.extend(behind.get(flop, []))
            if flop in behind:
                placed.add(flop)
        lines += ["[[chain]]", f"index = {chain['index']}", f"domain = \"{chain['domain']}\"",
                  f"scan_in = \"{chain['scan_in']}\"", f"scan_out = \"{chain['scan_out']}\"",
                  f"length = {len(flops)}", "flops = ["]
        lines += [f"  \"{flop}\"," for flop in flops]
        lines += ["]", ""]
    missing = sorted(set(behind) - placed)
    if missing:
        raise SystemExit(f"{len(missing)} siblings are on no chain, such as {missing[0]}")
    Path(args.out).write_text("\n".join(lines))
    print(f"scan chains: {sum(len(names) for names in behind.values())} flops added behind {len(behind)} siblings")


if __name__ == "__main__":
    main()
