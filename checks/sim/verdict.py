#!/usr/bin/env python3
"""Close a simulation log with one PASS or FAIL line and the matching exit code."""

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--name", required=True)
    parser.add_argument("--pass-lines", nargs="+", required=True, help="lines that a passing run prints")
    parser.add_argument("--fail-pattern", help="the run must fail, with a line that matches this expression")
    parser.add_argument("--fail-pattern-from", help="a case file whose 'expect' key gives --fail-pattern")
    arguments = parser.parse_args()

    try:
        with open(arguments.log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        lines = []
        print(f"cannot read {arguments.log}: {error}")
    missing = [line for line in arguments.pass_lines if line not in lines]
    pattern = arguments.fail_pattern
    if arguments.fail_pattern_from:
        with open(arguments.fail_pattern_from, "rb") as handle:
            pattern = tomllib.load(handle)["expect"]

    if pattern is None:
        passed = not missing
        verdict = f"PASS {arguments.name}" if passed else f"FAIL {arguments.name}: no line '{missing[0]}'"
    else:
        matched = any(re.search(pattern, line) for line in lines)
        passed = bool(missing) and matched
        if passed:
            verdict = f"PASS {arguments.name}: the bad input failed with '{pattern}'"
        elif not missing:
            verdict = f"FAIL {arguments.name}: the bad input passed"
        else:
            verdict = f"FAIL {arguments.name}: the run failed without a line matching '{pattern}'"

    with open(arguments.log, "a") as handle:
        handle.write(verdict + "\n")
    print(verdict)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
