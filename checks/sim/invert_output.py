#!/usr/bin/env python3
"""Write a copy of a netlist in which the buffer that drives one output port is an inverter."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--port", required=True)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    driver = re.compile(r"^( *)BUFx\w+?_ASAP7_75t_(R|L|SL)( +\S+ +\(\.A\([^()]*\),\s*\.Y\(" + re.escape(arguments.port)
                        + r"\)\);)", re.M)
    changed, count = driver.subn(r"\1INVx1_ASAP7_75t_\2\3", text)
    if count != 1:
        sys.exit(f"{arguments.port}: {count} buffers drive it, expected one")
    arguments.output.write_text(changed)
    print(f"{arguments.port}: its output buffer is an inverter in {arguments.output}")


if __name__ == "__main__":
    main()
