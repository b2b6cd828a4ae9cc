#!/usr/bin/env python3
"""Map the scan chains of a netlist for the scan shift testbench."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?"
                   r"|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?"
                   r"|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+"
                   r"|\[\d+:\d+\]|//[^\n]*|/\*.*?\*/|\S", re.S)
NET = re.compile(r"[A-Za-z_][A-Za-z0-9_$.\[\]]*")
MODULE = re.compile(r"module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)endmodule", re.S)
PORTS = re.compile(r"\b(input|output)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]*?)"
                   r"(?=\binput\b|\boutput\b|$|;)")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def pin_directions(paths):
    """Port directions of every module in the given Verilog files."""
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for module, header, body in MODULE.findall(text):
            ports = directions.setdefault(module, {})
            for direction, names in PORTS.findall(header + ";" + body):
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        ports[name] = direction
    return directions


def net_name(token):
    return token[1:].replace(" ", "") if token.startswith("\\") else token


def read_netlist(path, directions):
    """Instances as name -> (cell, {pin: [nets]}), and the top's input ports."""
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
    instances = {}
    inputs = set()
    aliases = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        # a port joined to a net of another name, as where a kept buffer drives a scan output
        if statement and statement[0] == "assign":
            parts = [net_name(part) for part in statement[1:]]
            if len(parts) != 3 or parts[1] != "=" or not all(NET.fullmatch(part) for part in parts[::2]):
                sys.exit(f"{path}: only a plain net may be assigned to a port, not '{' '.join(statement)}'")
            aliases[parts[2]] = parts[0]
            statement = []
            continue
        if "module" in statement[1:]:
            sys.exit(f"{path}: only one flat module of cell instances is read, not '{' '.join(statement[:3])}'")
        if statement and statement[0] == "input":
            names = [net_name(name) for name in statement[1:] if name not in "," and not name.startswith("[")]
            width = next((name for name in statement if name.startswith("[")), None)
            for name in names:
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    inputs.add(name)
        elif statement and statement[0] not in DECLARATIONS:
            cell, name = statement[0], net_name(statement[1])
            if cell not in directions:
                sys.exit(f"no model of the cell {cell} ({name})")
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    nets = []
                    index += 2
                    while True:
                        token = statement[index]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif token not in "{},":
                            nets.append(net_name(token))
                        index += 1
                    pins[pin] = nets
                index += 1
            instances[name] = (cell, pins)
        statement = []
    for cell, pins in instances.values():
        for pin, nets in pins.items():
            pins[pin] = [aliases.get(net, net) for net in nets]
    return instances, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--max-length", type=int, default=1200)
    parser.add_argument("--edit", help="changes to the chain list, for the cases that must fail")
    arguments = parser.parse_args()

    directions = pin_directions(arguments.models)
    instances, inputs = read_netlist(arguments.netlist, directions)
    with open(arguments.chains, "rb") as handle:
        chains = sorted(tomllib.load(handle)["chain"], key=lambda chain: chain["index"])
    if arguments.edit:
        with open(arguments.edit, "rb") as handle:
            edits = tomllib.load(handle)["edit"]
        for edit in edits:
            flops = chains[edit["chain"]]["flops"]
            if "swap" in edit:
                first, second = edit["swap"]
                flops[first], flops[second] = flops[second], flops[first]
            if "domain" in edit:
                chains[edit["chain"]]["domain"] = edit["domain"]
            if "drop" in edit:
                del flops[edit["drop"]]
                chains[edit["chain"]]["length"] = len(flops)
            print(f"edit of chain {edit['chain']}: {edit}")

    # chain list against the netlist
    errors = []
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        errors.append("the chain indices are not 0 to N-1")
    listed = {}
    for chain in chains:
        if len(chain["flops"]) > arguments.max_length:
            errors.append(f"chain {chain['index']}: {len(chain['flops'])} flops, more than {arguments.max_length}")
        if chain["length"] != len(chain["flops"]):
            errors.append(f"chain {chain['index']}: length {chain['length']} for {len(chain['flops'])} flops")
        for flop in chain["flops"]:
            if flop in listed:
                errors.append(f"{flop} is on chains {listed[flop]} and {chain['index']}")
            listed[flop] = chain["index"]
            if flop not in instances or not instances[flop][0].startswith("SDF"):
                errors.append(f"chain {chain['index']}: {flop} is not a scan flop of the netlist")
    unlisted = [name for name, (cell, _) in instances.items() if cell.startswith("SDF") and name not in listed]
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops are on no chain, for example {unlisted[0]}")

    # drivers of every net
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if directions[cell].get(pin) == "output":
                for net in nets:
                    driver[net] = (name, cell)

    # The domain of a flop is the functional clock port behind the first cell of its clock path with more than
    # one input, the root mux, found through buffers, inverters and clock gates.
    def through_buffers(net):
        while net in driver:
            name, cell = driver[net]
            pins = instances[name][1]
            inputs_of = [pin for pin in pins if directions[cell].get(pin) == "input"]
            if cell.startswith("ICG"):
                inputs_of = ["CLK"]
            if len(inputs_of) != 1:
                return name
            net = pins[inputs_of[0]][0]
        return net

    domain_of_root = {}

    def domain(flop):
        root = through_buffers(instances[flop][1]["CLK"][0])
        if root not in domain_of_root:
            if root in instances:
                cell = instances[root][0]
                ports = {through_buffers(net) for pin, nets in instances[root][1].items()
                         if directions[cell].get(pin) == "input" for net in nets}
            else:
                ports = {root}
            domain_of_root[root] = sorted(ports & {"clk_core", "clk_link", "clk_reg"})
        return domain_of_root[root]

    for chain in chains:
        wrong = [flop for flop in chain["flops"] if flop in instances and domain(flop) != [chain["domain"]]]
        if wrong:
            errors.append(f"chain {chain['index']}: {len(wrong)} flops outside {chain['domain']}, for example "
                          f"{wrong[0]} in {' '.join(domain(wrong[0])) or 'no domain'}")

    # A captured value can be unknown where the data cone reaches a memory output, an undriven net or a clock.
    loose_of = {}
    expanded = set()

    def loose(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in loose_of:
                stack.pop()
                continue
            if current not in driver:
                loose_of[current] = "" if current in inputs else "undriven"
                stack.pop()
                continue
            name, cell = driver[current]
            if cell.startswith("SDF") or cell.startswith("TIE"):
                loose_of[current] = ""
                stack.pop()
                continue
            if cell.startswith("ICG"):
                loose_of[current] = "clock"
                stack.pop()
                continue
            if cell.startswith("fake"):
                loose_of[current] = "memory"
                stack.pop()
                continue
            sources = [source for pin, nets in instances[name][1].items()
                       if directions[cell].get(pin) == "input" for source in nets]
            pending = [source for source in sources if source not in loose_of]
            if pending and current not in expanded:
                expanded.add(current)
                stack.extend(pending)
                continue
            for source in pending:
                loose_of[source] = "loop"
            reasons = {loose_of[source] for source in sources} - {""}
            loose_of[current] = ",".join(sorted(reasons))
            stack.pop()
        return loose_of[net]

    # A clock gate whose enable can be unknown gives an unknown capture behind it.
    def clock_loose(net):
        while net in driver:
            name, cell = driver[net]
            pins = instances[name][1]
            if cell.startswith("ICG"):
                return "clock enable" if loose(pins["ENA"][0]) else ""
            inputs_of = [pin for pin in pins if directions[cell].get(pin) == "input"]
            if len(inputs_of) != 1:
                return ""
            net = pins[inputs_of[0]][0]
        return ""

    offsets = []
    total = 0
    for chain in chains:
        offsets.append(total)
        total += len(chain["flops"])
    mask = 0
    reasons = {}
    probes = []
    for chain, offset in zip(chains, offsets):
        for position, flop in enumerate(chain["flops"]):
            if flop in instances:
                data = instances[flop][1].get("D", [])
                reason = loose(data[0]) if data else "undriven"
                reason = reason or clock_loose(instances[flop][1].get("CLK", [None])[0])
                probes.append(f"  assign probe[{offset + position}] = dut.\\{flop} .QN;")
            else:
                reason = "missing"
                probes.append(f"  assign probe[{offset + position}] = 1'bx;")
            if reason:
                mask |= 1 << (offset + position)
                reasons[reason] = reasons.get(reason, 0) + 1

    arguments.output.mkdir(parents=True, exist_ok=True)
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    header = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int TOTAL = {total};",
        f"localparam int MAX_LENGTH = {max(len(chain['flops']) for chain in chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam int OFFSET [CHAINS] = '{{{', '.join(str(offset) for offset in offsets)}}};",
        f"localparam bit [TOTAL-1:0] LOOSE = {total}'h{mask:x};",
        "wire [TOTAL-1:0] probe;",
    ]
    (arguments.output / "scan_map.svh").write_text("\n".join(header + probes) + "\n")

    summary = [f"chains {len(chains)}, flops {total}, longest {max(len(chain['flops']) for chain in chains)}"]
    summary += [f"flops whose captured value may be unknown ({reason}): {count}"
                for reason, count in sorted(reasons.items())]
    summary += [f"error: {error}" for error in errors]
    (arguments.output / "scan_map.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
