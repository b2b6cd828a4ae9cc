#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# settings

SETTING = re.compile(r"^(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$")
# Conditional lines are passed over and the settings inside them are read as if they applied; the checks here
# read only floorplan settings, which no conditional sets.
CONDITIONAL = re.compile(r"^(ifndef|ifdef)\s+\w+$|^(ifeq|ifneq)\s*\(.*\)$|^else$|^endif$|^export\s+[A-Z_][A-Z0-9_]*$")


def read_settings(path, known):
    values = dict(known)
    lines = read_text(path).splitlines()
    joined = []
    for line in lines:
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + " " + line.strip()
        else:
            joined.append(line)
    for number, line in enumerate(joined, 1):
        text = line.strip()
        if not text or text.startswith("#") or CONDITIONAL.match(text):
            continue
        match = SETTING.match(text)
        if not match:
            raise InputError(f"{path}:{number}: line not understood: {text}")
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        values[name] = " ".join(value.split())

    def expand(value, depth=0):
        if depth > 10:
            raise InputError(f"{path}: settings refer to each other without end")
        return re.sub(r"\$\((\w+)\)", lambda m: expand(values.get(m.group(1), ""), depth + 1), value)

    return {name: expand(value) for name, value in values.items()}


def setting(settings, name):
    if name not in settings or settings[name] == "":
        raise InputError(f"the settings lack {name}")
    return settings[name]


# LEF

def read_lef(paths):
    layers = {}
    macros = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"TYPE\s+(\w+)", body)
            if not kind or kind.group(1) != "ROUTING":
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
            pitch = [float(p) for p in re.search(r"PITCH\s+([\d.]+(?:\s+[\d.]+)?)\s*;", body).group(1).split()]
            layers[name] = {"direction": direction, "pitch": pitch[-1] if direction == "HORIZONTAL" else pitch[0]}
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rect": tuple(float(v) for v in rect.groups()) if rect else None,
                }
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return layers, macros


# DEF

def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": tuple(int(v) / scale for v in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": {},
    }
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + count_y * step_y) / scale))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path} has no COMPONENTS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path} has no PINS")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        net = re.search(r"\+\s+NET\s+(\S+)", rest)
        design["pins"][unescape(name)] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": unescape(net.group(1)) if net else unescape(name),
        }

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path} has no NETS")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
        design["nets"][unescape(name)] = {
            "connections": [(unescape(a), b) for a, b in connections],
            "layers": layers,
        }

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            name, rest = match.groups()
            design["special_layers"][name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", rest))
    return design


def unescape(name):
    return name.replace("\\", "")


# geometry

def macro_box(component, master):
    x, y = component["location"]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(component, master):
    """The side of the placed macro that holds its signal pins, or None where they are not on one side."""
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL" or not pin["rect"]:
            continue
        x1, y1, x2, y2 = pin["rect"]
        if x1 <= 0.001:
            sides.add("west")
        elif x2 >= width - 0.001:
            sides.add("east")
        elif y1 <= 0.001:
            sides.add("south")
        elif y2 >= height - 0.001:
            sides.add("north")
        else:
            sides.add("inside")
    if len(sides) != 1:
        return None
    side = sides.pop()
    orient = component["orient"]
    if orient in ("FN", "S", "MY", "R180"):
        side = {"west": "east", "east": "west"}.get(side, side)
    if orient in ("FS", "S", "MX", "R180"):
        side = {"south": "north", "north": "south"}.get(side, side)
    return side


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, problems, detail=""):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problems")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"pass {name}{': ' + detail if detail else ''}")


# checks

def check_utilization(report, settings, floorplan, masters):
    x1, y1, x2, y2 = floorplan["die"]
    margin = float(setting(settings, "CORE_MARGIN"))
    core = (x1 + margin, y1 + margin, x2 - margin, y2 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    problems = []
    for name, component in floorplan["components"].items():
        master = masters.get(component["master"])
        if master is None:
            problems.append(f"{name}: no LEF for {component['master']}")
            continue
        if master["class"] not in ("CORE", "BLOCK") or component["master"].startswith("TAPCELL"):
            continue
        width, height = master["size"]
        cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    target = float(setting(settings, "CORE_UTILIZATION"))
    if abs(utilization - target) > 0.5:
        problems.append(f"utilization {utilization:.2f}% against {target:.0f}%")
    ratio = (y2 - y1) / (x2 - x1)
    expected = float(setting(settings, "CORE_ASPECT_RATIO"))
    if abs(ratio - expected) > 0.005 * expected:
        problems.append(f"outline {x2 - x1:.2f} x {y2 - y1:.2f} um is 1 wide by {ratio:.3f} tall, not {expected:g}")
    report.check("utilization and outline", problems,
                 f"{utilization:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    return core


def check_macros(report, settings, placed, masters, core):
    halo_x, halo_y = (float(v) for v in setting(settings, "MACRO_PLACE_HALO").split())
    channel = float(setting(settings, "MACRO_CHANNEL_WIDTH"))
    sram_masters = setting(settings, "SRAM_MASTERS").split()
    macros = {}
    for name, component in placed["components"].items():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK":
            macros[name] = (component, master, macro_box(component, master))
    problems = []
    if not macros:
        problems.append("the placed design holds no macro")
    for name, (component, master, box) in macros.items():
        if component["master"] not in sram_masters:
            problems.append(f"{name}: {component['master']} is no SRAM of the settings")
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {component['status']}, not fixed")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            problems.append(f"{name} lies outside the core")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(macros[first][2], macros[second][2]):
                problems.append(f"{first} overlaps {second}")
    report.check("macros placed and fixed", problems, f"{len(macros)} SRAMs")

    # keep-outs
    problems = []
    halos = [(name, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)) for name, (_, _, b) in macros.items()]
    for name, component in placed["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["location"] is None:
            continue
        x, y = component["location"]
        width, height = master["size"]
        box = (x, y, x + width, y + height)
        for macro, halo in halos:
            if overlap(box, halo):
                problems.append(f"{name} ({component['master']}) lies in the halo of {macro}")
    report.check("macro keep-outs", problems, f"no cell within {halo_x:g} x {halo_y:g} um of a macro")

    # orientation: the pins face a channel of at least the channel width, never the core edge or a macro's back
    problems = []
    for name, (component, master, box) in macros.items():
        side = pin_side(component, master)
        if side is None:
            problems.append(f"{name}: its pins lie on more than one side")
            continue
        if side in ("west", "east"):
            edge = box[0] if side == "west" else box[2]
            limit = core[0] if side == "west" else core[2]
            room = abs(edge - limit)
            for other, (_, _, other_box) in macros.items():
                if other == name or other_box[1] >= box[3] - 1e-6 or other_box[3] <= box[1] + 1e-6:
                    continue
                if side == "west" and other_box[2] <= box[0] + 1e-6:
                    room = min(room, box[0] - other_box[2])
                if side == "east" and other_box[0] >= box[2] - 1e-6:
                    room = min(room, other_box[0] - box[2])
        else:
            edge = box[1] if side == "south" else box[3]
            limit = core[1] if side == "south" else core[3]
            room = abs(edge - limit)
            for other, (_, _, other_box) in macros.items():
                if other == name or other_box[0] >= box[2] - 1e-6 or other_box[2] <= box[0] + 1e-6:
                    continue
                if side == "south" and other_box[3] <= box[1] + 1e-6:
                    room = min(room, box[1] - other_box[3])
                if side == "north" and other_box[1] >= box[3] - 1e-6:
                    room = min(room, other_box[1] - box[3])
        if room < channel - 1e-3:
            problems.append(f"{name} ({component['orient']}) has its pins {side}, with {room:.2f} um in front of them")
    report.check("macro orientation", problems, f"every SRAM faces at least {channel:g} um of channel")


def edge_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.5 else None


def check_pins(report, settings, placed, layers, core):
    die = placed["die"]
    links = int(setting(settings, "LINK_SLOTS"))
    vaults = int(setting(settings, "VAULT_SLOTS"))
    west_strip = float(setting(settings, "WEST_STRIP_WIDTH"))
    vertical_layers = setting(settings, "PIN_LAYERS_VERTICAL_EDGE").split()
    horizontal_layers = setting(settings, "PIN_LAYERS_HORIZONTAL_EDGE").split()
    pitch_tracks = int(setting(settings, "PIN_PITCH_TRACKS"))
    height = core[3] - core[1]
    problems = []
    rules = [
        (r"^link(\d+)_", "west", links),
        (r"^vault(\d+)_", "east", vaults),
        (r"^reg_", "north", None),
        (r"^clk_(core|link|shift)$", "west", "middle"),
        (r"^clk_reg$", "north", None),
        (r"^(rst_\w+|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "north", None),
    ]
    by_layer = {}
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        side = edge_of(pin["location"], die)
        rule = next((r for r in rules if re.match(r[0], name)), None)
        if rule is None:
            problems.append(f"{name} belongs to no interface")
            continue
        pattern, wanted, slots = rule
        x, y = pin["location"]
        if side != wanted:
            problems.append(f"{name} is on the {side} edge, not {wanted}")
            continue
        if isinstance(slots, int):
            index = int(re.match(pattern, name).group(1))
            top = core[3] - index * height / slots
            if not top - height / slots - 1e-3 <= y <= top + 1e-3:
                problems.append(f"{name} at y {y:.2f} um is outside slot {index} ({top - height / slots:.2f} to {top:.2f})")
        if slots == "middle" and abs(y - (core[1] + height / 2)) > height / (2 * links):
            problems.append(f"{name} at y {y:.2f} um is not at the middle of the west edge")
        if wanted == "north" and x > core[0] + west_strip:
            problems.append(f"{name} at x {x:.2f} um is east of the west strip")
        allowed = horizontal_layers if wanted == "north" else vertical_layers
        if pin["layer"] not in allowed:
            problems.append(f"{name} is on {pin['layer']}, not {' or '.join(allowed)}")
            continue
        by_layer.setdefault((wanted, pin["layer"]), []).append((x if wanted == "north" else y, name))
    for (side, layer), entries in by_layer.items():
        least = pitch_tracks * layers[layer]["pitch"]
        entries.sort()
        for (first, first_name), (second, second_name) in zip(entries, entries[1:]):
            if second - first < least - 1e-3:
                problems.append(f"{first_name} and {second_name} on {layer} stand {second - first:.3f} um apart, under {least:.3f}")
    report.check("pin sides per interface", problems, f"{len(placed['pins'])} ports")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        for net_name, net in design["nets"].items():
            for owner, pin in net["connections"]:
                self.pin_net[(owner, pin)] = net_name
                if owner == "PIN":
                    port = design["pins"].get(pin)
                    if port and port["direction"] == "INPUT":
                        self.driver[net_name] = ("port", pin)
                    continue
                component = design["components"].get(owner)
                master = masters.get(component["master"]) if component else None
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net_name] = ("cell", owner)
        self.clock_cache = {}

    def master_name(self, instance):
        return self.design["components"][instance]["master"]

    def inputs(self, instance):
        master = self.masters[self.master_name(instance)]
        return [pin for pin, data in master["pins"].items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]

    def clock_ports(self, net, depth=0):
        if net in self.clock_cache:
            return self.clock_cache[net]
        if depth > 200:
            raise InputError(f"the clock of net {net} runs through over 200 cells")
        found = set()
        kind, source = self.driver.get(net, (None, None))
        if kind == "port":
            found.add(source)
        elif kind == "cell":
            master = self.master_name(source)
            if not re.match(r"^(DFF|SDF|DHL|DLL)", master):
                pins = ["CLK"] if master.startswith("ICG") else self.inputs(source)
                for pin in pins:
                    if (source, pin) in self.pin_net:
                        found |= self.clock_ports(self.pin_net[(source, pin)], depth + 1)
        self.clock_cache[net] = found
        return found

    def crossing_ends(self, flops, domain, async_ports, levels=4):
        """Flops whose data input is reached, through at most so many cells, by an asynchronous port or
        by a flop of another domain."""
        sinks = {}
        for (owner, pin), net in self.pin_net.items():
            if owner != "PIN":
                sinks.setdefault(net, []).append((owner, pin))
        bits = {}
        frontier = {}
        for flop in flops:
            net = self.pin_net.get((flop, "QN"))
            if net:
                frontier[net] = frontier.get(net, set()) | {domain(flop)}
        for port in async_ports:
            net = self.design["pins"].get(port, {}).get("net")
            if net:
                frontier[net] = frontier.get(net, set()) | {"async"}
        for _ in range(levels + 1):
            following = {}
            for net, labels in frontier.items():
                known = bits.get(net, set())
                if labels <= known:
                    continue
                bits[net] = known | labels
                for owner, pin in sinks.get(net, []):
                    master = self.masters.get(self.master_name(owner))
                    if master is None or master["class"] == "BLOCK" or re.match(r"^(SDF|DFF|ICG)", self.master_name(owner)):
                        continue
                    if master["pins"].get(pin, {}).get("direction") != "INPUT":
                        continue
                    for out, data in master["pins"].items():
                        if data["direction"] == "OUTPUT" and (owner, out) in self.pin_net:
                            target = self.pin_net[(owner, out)]
                            following[target] = following.get(target, set()) | labels
            frontier = following
        ends = set()
        for flop in flops:
            labels = bits.get(self.pin_net.get((flop, "D")), set())
            if labels - {domain(flop)}:
                ends.add(flop)
        return ends

    def plain_driver(self, net):
        for _ in range(1000):
            kind, source = self.driver.get(net, (None, None))
            if kind != "cell":
                return kind, source
            master = self.master_name(source)
            if master.startswith("SDF"):
                return "flop", source
            if not re.match(r"^(BUF|INV|HB)", master):
                return "logic", source
            net = self.pin_net.get((source, self.inputs(source)[0]))
        raise InputError(f"net {net} is driven by a ring of buffers")


def check_scan(report, settings, placed, masters, chains_path):
    try:
        chains = tomllib.loads(read_text(chains_path)).get("chain", [])
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{chains_path}: {error}")
    netlist = Netlist(placed, masters)
    clock_ports = setting(settings, "SCAN_CLOCK_PORTS").split()
    async_ports = setting(settings, "SCAN_ASYNC_PORTS").split()
    longest = int(setting(settings, "SCAN_MAX_LENGTH"))
    scan_ports = len([name for name in placed["pins"] if re.match(r"^scan_in\[\d+\]$", name)])
    flops = {name for name, component in placed["components"].items() if component["master"].startswith("SDF")}

    def domain(flop):
        net = netlist.pin_net.get((flop, "CLK"))
        ports = netlist.clock_ports(net) & set(clock_ports) if net else set()
        return ports.pop() if len(ports) == 1 else None

    crossing_ends = netlist.crossing_ends(flops, domain, async_ports)
    problems = []
    if len(chains) != scan_ports:
        problems.append(f"{len(chains)} chains for {scan_ports} scan ports")
    seen = set()
    for chain in chains:
        index = chain.get("index")
        members = chain.get("flops", [])
        label = f"chain {index}"
        if not members:
            problems.append(f"{label} is empty")
            continue
        if len(members) > longest:
            problems.append(f"{label} has {len(members)} flops, over {longest}")
        if chain.get("length") != len(members):
            problems.append(f"{label} gives length {chain.get('length')} for {len(members)} flops")
        missing = [flop for flop in members if flop not in flops]
        if missing:
            problems.append(f"{label}: {missing[0]} is no scan flop of the placed design")
            continue
        seen.update(members)
        domains = {domain(flop) for flop in members}
        if len(domains) != 1 or None in domains:
            problems.append(f"{label} spans the clock domains {sorted(str(d) for d in domains)}")
        elif domains != {chain.get("domain")}:
            problems.append(f"{label} is in {domains.pop()}, not {chain.get('domain')}")
        # the wiring follows the list from scan_in to scan_out
        previous = ("port", chain.get("scan_in"))
        for flop in members:
            net = netlist.pin_net.get((flop, "SI"))
            source = netlist.plain_driver(net) if net else (None, None)
            if source != previous:
                problems.append(f"{label}: the test input of {flop} comes from {source[1]}, not {previous[1]}")
                break
            previous = ("flop", flop)
        out_net = placed["pins"].get(chain.get("scan_out"), {}).get("net")
        if out_net is None or netlist.plain_driver(out_net) != ("flop", members[-1]):
            problems.append(f"{label}: {chain.get('scan_out')} is not driven by its last flop {members[-1]}")
        if members[-1] in crossing_ends:
            problems.append(f"{label} ends on {members[-1]}, the first stage of a crossing")
    unstitched = flops - seen
    if unstitched:
        problems.append(f"{len(unstitched)} scan flops are in no chain, such as {sorted(unstitched)[0]}")
    lengths = [len(chain.get("flops", [])) for chain in chains]
    report.check("scan chains", problems,
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, one domain each")


def check_layers(report, settings, limits_path, placed):
    problems = []
    low = setting(settings, "MIN_ROUTING_LAYER")
    high = setting(settings, "MAX_ROUTING_LAYER")
    power = setting(settings, "POWER_LAYERS").split()
    limits = tomllib.loads(read_text(limits_path)).get("routing", {}) if limits_path else {}
    if limits and limits.get("top_layer") != high:
        problems.append(f"signal routing ends on {high}, and the limits say {limits.get('top_layer')}")
    if limits and limits.get("top_supply_layer") not in power:
        problems.append(f"the supply ends on {limits.get('top_supply_layer')}, which is no power layer of the settings")
    level = lambda layer: int(layer[1:]) if re.match(r"^M\d+$", layer) else 99
    if level(high) >= min(level(layer) for layer in power):
        problems.append(f"signal routing up to {high} reaches the power layers {' '.join(power)}")
    for name, pin in placed["pins"].items():
        if pin["use"] == "SIGNAL" and pin["layer"] and not level(low) <= level(pin["layer"]) <= level(high):
            problems.append(f"port {name} is on {pin['layer']}")
    for name, net in placed["nets"].items():
        above = [layer for layer in net["layers"] if level(layer) > level(high)]
        if above:
            problems.append(f"net {name} is routed on {' '.join(sorted(above))}")
    for net in ("VDD", "VSS"):
        layers = placed["special_layers"].get(net, set())
        for layer in power:
            if layer not in layers:
                problems.append(f"{net} has no straps on {layer}")
    report.check("routing layers", problems, f"signals {low} to {high}, power on {' '.join(power)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the flow's settings (make syntax)")
    parser.add_argument("--floorplan", required=True, help="DEF of the scan netlist before placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True, help="scan chain list written by the stitching step")
    parser.add_argument("--limits", default="signoff/sbs.limits.toml", help="the specification's limits")
    parser.add_argument("--lef", nargs="*", help="LEF files; by default the platform's")
    arguments = parser.parse_args()
    try:
        flow_home = os.environ.get("FLOW_HOME", "")
        settings = read_settings(arguments.settings, {"FLOW_HOME": flow_home})
        platform = os.path.join(flow_home, "platforms", setting(settings, "PLATFORM"))
        lefs = arguments.lef or [os.path.join(platform, "lef", name) for name in (
            "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef")] + [
            os.path.join(platform, "lef", f"{name}.lef") for name in setting(settings, "SRAM_MASTERS").split()]
        layers, masters = read_lef(lefs)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        report = Report()
        core = check_utilization(report, settings, floorplan, masters)
        check_macros(report, settings, placed, masters, core)
        check_pins(report, settings, placed, layers, core)
        check_scan(report, settings, placed, masters, arguments.chains)
        check_layers(report, settings, arguments.limits, placed)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 2
    print(f"floorplan check: {report.passed + report.failed} checks, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
