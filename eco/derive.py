"""Netlist change of the ECO, from the resynthesized RTL, for eco.tcl."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Netlist, liberty_directions, platform_liberty


def tcl_word(text):
    return "{" + text + "}"


def scan_twin(master):
    twin, count = re.subn(r"^DFFHQN(x\d+)_", r"SDFH\1_", master)
    if not count:
        raise SystemExit(f"no scan twin for {master}")
    return twin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the base layout")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--patches", required=True, help="hand patches of changed registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = liberty_directions(platform_liberty(os.environ["FLOW_HOME"]))
    base = Netlist(args.base, directions)
    synth = Netlist(args.synth, directions)

    new_flops = sorted(name for name in synth.cells if synth.is_sequential(name) and name not in base.cells)
    for name in new_flops:
        if not synth.cells[name][0].startswith("DFFHQN"):
            raise SystemExit(f"new sequential cell {name} is not a flop")
    missing = sorted(name for name in base.cells if base.is_sequential(name) and base.cells[name][0].startswith("SDF")
                     and name not in synth.cells)
    if missing:
        raise SystemExit(f"{len(missing)} flops of the base are gone, such as {missing[0]}")

    # a sibling gives a new flop its clock leaf, scan enable and place in a chain
    siblings = {}
    for name in new_flops:
        scope = name.rsplit(".", 1)[0]
        clock = synth.cells[name][1]["CLK"]
        candidates = sorted(other for other, (cell, pins) in synth.cells.items()
                            if other.rsplit(".", 1)[0] == scope and other in base.cells and cell.startswith("DFF")
                            and pins.get("CLK") == clock)
        if not candidates:
            raise SystemExit(f"no sibling for {name}")
        siblings[name] = candidates[0]

    cells = []
    net_of = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        return f"eco_net_{counter[0]}"

    def resolve(net):
        if net in net_of:
            return net_of[net]
        if net.startswith("1'b"):
            raise SystemExit(f"constant {net} in a copied cone")
        if net not in synth.driver:
            if net.replace("\\", "") in synth.inputs:
                return f"port:{net}"
            raise SystemExit(f"undriven net {net}")
        name, pin = synth.driver[net]
        cell, pins = synth.cells[name]
        if synth.is_sequential(name):
            token = f"new:{name}/{pin}" if name in new_flops else f"leaf:{name}/{pin}"
            net_of[net] = token
            return token
        if cell.startswith("BUF"):
            net_of[net] = resolve(pins["A"])
            return net_of[net]
        token = f"net:{new_net()}"
        net_of[net] = token
        connections = []
        for other_pin, other_net in sorted(pins.items()):
            if synth.direction(cell, other_pin) == "output":
                connections += [other_pin, token if other_net == net else f"net:{new_net()}"]
            else:
                connections += [other_pin, resolve(other_net)]
        counter[0] += 1
        cells.append((f"eco_cell_{counter[0]}", cell, connections))
        return token

    flops = []
    for name in new_flops:
        cell, pins = synth.cells[name]
        flops.append((name, scan_twin(cell), siblings[name], resolve(pins["D"])))

    # changed registers of the base, each mended at its D pin by a few gates written by hand
    patches = []
    for line in Path(args.patches).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        pattern, expression = line.split(None, 1)
        matched = sorted(name for name in base.cells if re.fullmatch(pattern, name))
        if not matched:
            raise SystemExit(f"patch {pattern} matches no cell")
        for name in matched:
            text = expression
            for key, value in re.fullmatch(pattern, name).groupdict().items():
                text = text.replace(f"<{key}>", value)
            patches.append((name, text))

    with open(args.out, "w") as out:
        out.write(f"# written by eco/derive.py from {args.synth} against {args.base}; do not edit\n")
        out.write("set eco_flops {\n")
        for name, master, sibling, d_net in flops:
            out.write(f"  {{{tcl_word(name)} {master} {tcl_word(sibling)} {tcl_word(d_net)}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, master, connections in cells:
            out.write(f"  {{{name} {master} {{{' '.join(tcl_word(c) for c in connections)}}}}}\n")
        out.write("}\nset eco_patches {\n")
        for name, text in patches:
            out.write(f"  {{{tcl_word(name)} {tcl_word(text)}}}\n")
        out.write("}\n")
    print(f"eco: {len(flops)} new flops, {len(cells)} new gates, {len(patches)} patched registers")


if __name__ == "__main__":
    main()
