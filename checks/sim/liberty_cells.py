#!/usr/bin/env python3
"""Write simulation models of the standard cells that a netlist uses, from the kit's Liberty files."""

import argparse
import gzip
import re
import sys
from pathlib import Path

CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_R"


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, keyword):
    """Yield (name, body) of each top-level group of the given keyword in text."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip(), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function, cell):
    if re.search(r"[^A-Za-z0-9_!*+^&|() ]", function):
        sys.exit(f"{cell}: cannot read the function '{function}'")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s+\(", ") & (", text)
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(~]", text):
        sys.exit(f"{cell}: implied AND in '{function}'")
    return text


def own_groups(body, keyword):
    """Groups of the keyword at the first level of body only."""
    found = []
    depth = 0
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{|\{|\}")
    for match in pattern.finditer(body):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        else:
            if depth == 0:
                start = match.end()
                inner = 1
                index = start
                while inner:
                    inner += {"{": 1, "}": -1}.get(body[index], 0)
                    index += 1
                found.append((match.group(1).strip(), body[start:index - 1]))
            depth += 1
    return found


def model(cell, body):
    pins = []
    for name, pin_body in own_groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((name, direction, attribute(pin_body, "function")))
    inputs = [name for name, direction, _ in pins if direction == "input"]
    outputs = [(name, function) for name, direction, function in pins if direction == "output"]
    ports = ", ".join([f"input {name}" for name in inputs] + [f"output {name}" for name, _ in outputs])
    lines = [f"module {cell} ({ports});"]

    if "clock_gating_integrated_cell" in body:
        if sorted(inputs) != ["CLK", "ENA", "SE"] or [name for name, _ in outputs] != ["GCLK"]:
            sys.exit(f"{cell}: unexpected clock gate pins")
        lines.append(f"  {CLOCK_GATE_MODEL} u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));")
        lines.append("endmodule")
        return "\n".join(lines)

    for state, state_body in own_groups(body, "ff"):
        names = [name.strip() for name in state.split(",")]
        clock = attribute(state_body, "clocked_on")
        next_state = attribute(state_body, "next_state")
        if attribute(state_body, "clear") or attribute(state_body, "preset"):
            sys.exit(f"{cell}: flops with clear or preset are not modelled")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {names[0]};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {names[0]} <= {expression(next_state, cell)};")
        if len(names) > 1 and any(names[1] in (function or "") for _, function in outputs):
            lines.append(f"  wire {names[1]} = ~{names[0]};")
    for state, state_body in own_groups(body, "latch"):
        names = [name.strip() for name in state.split(",")]
        enable = expression(attribute(state_body, "enable"), cell)
        data = expression(attribute(state_body, "data_in"), cell)
        lines.append(f"  reg {names[0]};")
        lines.append(f"  always @* if ({enable}) {names[0]} = {data};")
        if len(names) > 1 and any(names[1] in (function or "") for _, function in outputs):
            lines.append(f"  wire {names[1]} = ~{names[0]};")
    if "statetable" in body and not own_groups(body, "ff") and not own_groups(body, "latch"):
        sys.exit(f"{cell}: a state table without ff or latch is not modelled")

    for name, function in outputs:
        if function is None:
            sys.exit(f"{cell}: output {name} has no function")
        lines.append(f"  assign {name} = {expression(function, cell)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    used = set()
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(arguments.netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                used.add(match.group(1))
    used -= set(arguments.macros) | {CLOCK_GATE_MODEL}

    found = {}
    for path in arguments.liberty:
        for cell, body in groups(read_text(path), "cell"):
            if cell in used and cell not in found:
                found[cell] = model(cell, body)

    missing = sorted(used - set(found))
    if missing:
        sys.exit(f"no Liberty cell for: {' '.join(missing)}")
    arguments.output.write_text("\n\n".join(found[cell] for cell in sorted(found)) + "\n")
    print(f"{len(found)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
