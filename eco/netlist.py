import gzip
import hashlib
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)")


def liberty_directions(files):
    directions = {}
    for path in files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def platform_liberty(flow_home):
    nldm = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += sorted(nldm.glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
    files += [nldm / f"{macro}.lib" for macro in ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_128x64")]
    return files


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        for kind, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
            if kind == "wire":
                continue
            for name in names.split(","):
                (self.inputs if kind == "input" else self.outputs).add(name.strip())
        self.bus_ports = {}
        for kind, msb, lsb, name in re.findall(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s*([^;\s]+)\s*;", body, re.M):
            self.bus_ports[name] = (kind, int(msb), int(lsb))
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
        for cell, name, pins in instance.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = net
            self.cells[name] = (cell, connections)
        self.driver = {}
        self.loads = {}
        for name, (cell, connections) in self.cells.items():
            for pin, net in connections.items():
                direction = directions.get(cell, {}).get(pin.split("[")[0])
                if direction is None:
                    raise SystemExit(f"no direction for {cell}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions
        self.memo = {}

    def direction(self, cell, pin):
        return self.directions[cell][pin.split("[")[0]]

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def port_name(self, net):
        return net.replace("\\", "").strip()

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b") or current not in self.driver:
                self.memo[current] = ("leaf", self.port_name(current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, connections = self.cells[name]
            if self.is_sequential(name):
                self.memo[current] = ("leaf", f"{name}/{pin}")
                stack.pop()
                continue
            inputs = [(p, n) for p, n in sorted(connections.items())
                      if self.direction(cell, p) != "output"]
            missing = [n for p, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            digest = hashlib.sha1(repr((cell, pin, [(p, self.memo[n]) for p, n in inputs])).encode()).hexdigest()
            self.memo[current] = ("gate", digest)
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        points = {}
        for name, (cell, connections) in self.cells.items():
            if not self.is_sequential(name):
                continue
            for pin, net in connections.items():
                if self.direction(cell, pin) != "output":
                    points[f"{name}/{pin}"] = net
        for name in self.outputs:
            points[f"port:{name}"] = name
        return points

    def cone(self, net):
        gates = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            name, _ = self.driver[current]
            if name in gates or self.is_sequential(name):
                continue
            gates.add(name)
            cell, connections = self.cells[name]
            stack.extend(n for p, n in connections.items() if self.direction(cell, p) != "output")
        return gates
