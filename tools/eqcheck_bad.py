#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with the function of one gate changed.")
parser.add_argument("netlist")
parser.add_argument("altered")
parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
parser.add_argument("--into", default="OR2x2_ASAP7_75t_R")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# the first instance of the cell in file order
pattern = re.compile(r"^(\s*)" + re.escape(arguments.cell) + r"(\s+\S+\s*\()", re.MULTILINE)
match = pattern.search(text)
if not match:
    sys.exit(f"{arguments.netlist} has no instance of {arguments.cell}")

altered = text[:match.start()] + match.group(1) + arguments.into + match.group(2) + text[match.end():]
open(arguments.altered, "w").write(altered)

instance = match.group(2).strip(" (")
print(f"{instance}: {arguments.cell} changed into {arguments.into}")
