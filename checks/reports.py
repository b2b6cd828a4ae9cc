"""Reading the layout reports and printing verdicts, shared by the own checks."""

import re
import sys

TARGET_MISSED = 1
INPUT_FAULT = 2


class InputError(Exception):
    pass


class Verdict:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def note(self, text):
        print(f"NOTE {text}")

    def finish(self):
        sys.exit(TARGET_MISSED if self.failed else 0)


def run(main):
    try:
        main()
    except InputError as error:
        print(f"FAIL input: {error}")
        sys.exit(INPUT_FAULT)
    except Exception as error:
        print(f"FAIL crash: {type(error).__name__}: {error}")
        sys.exit(INPUT_FAULT)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}: not a number '{text}' in: {line}")


# cell reports of checks/cell_report.tcl

MASTER = re.compile(r"^master (\S+) (\S+) area (\S+) count (\d+) hold (\d+)$")
CORE = re.compile(r"^core (\S+) (\S+) (\S+) (\S+)$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")


def read_cells(path):
    """Core outline, masters and their counts; every line must be understood."""
    core = None
    masters = {}
    database = None
    for line in read_lines(path):
        if not line.strip():
            continue
        if line.startswith("database "):
            database = line.split(None, 1)[1]
            continue
        match = CORE.match(line)
        if match:
            core = [number(value, path, line) for value in match.groups()]
            continue
        match = MASTER.match(line)
        if match:
            name, kind, area, count, hold = match.groups()
            masters[name] = {"type": kind, "area": number(area, path, line), "count": int(count), "hold": int(hold)}
            continue
        raise InputError(f"{path}: line not understood: {line}")
    if database is None or core is None or not masters:
        missing = [label for label, value in (("database", database), ("core", core), ("master", masters)) if not value]
        raise InputError(f"{path}: no {' or '.join(missing)} lines")
    return database, core, masters


def is_macro(master):
    return master["type"].startswith("BLOCK")


def is_logic(name, master):
    """A standard cell with a function: taps, fillers and end caps are not counted."""
    return not is_macro(master) and not master["type"].startswith(PHYSICAL_TYPES) and not name.startswith("DECAP")


# clock reports of checks/clock_report.tcl

TREE = re.compile(r"^tree (\S+) clock (\S+) flops (\d+) mean (\S+) earliest (\S+) latest (\S+) slew (\S+)$")
MACRO_PIN = re.compile(r"^macro (\S+) (\S+) tree (\S+) arrival (\S+)$")


def read_clocks(path):
    report = {"trees": {}, "macros": []}
    for line in read_lines(path):
        if not line.strip():
            continue
        key, _, rest = line.partition(" ")
        if key in ("mode", "corner", "database", "parasitics") and rest:
            report[key] = rest
            continue
        match = TREE.match(line)
        if match:
            port, clock, flops, mean, earliest, latest, slew = match.groups()
            report["trees"][port] = {
                "clock": clock, "flops": int(flops), "mean": number(mean, path, line),
                "earliest": number(earliest, path, line), "latest": number(latest, path, line),
                "slew": number(slew, path, line)}
            continue
        match = MACRO_PIN.match(line)
        if match:
            pin, master, port, arrival = match.groups()
            report["macros"].append({"pin": pin, "master": master, "tree": port,
                                     "arrival": number(arrival, path, line)})
            continue
        raise InputError(f"{path}: line not understood: {line}")
    for key in ("mode", "corner", "parasitics"):
        if key not in report:
            raise InputError(f"{path}: no {key} line")
    if not report["trees"]:
        raise InputError(f"{path}: no tree lines")
    return report


def parasitics_item(verdict, report):
    status = report["parasitics"]
    verdict.item(f"parasitics {report['mode']} {report['corner']}", status == "clean",
                 "routed layout extracted" if status == "clean"
                 else f"extraction {status}; the figures below are taken with the faults kept")
