#!/usr/bin/env python3
"""FIGURE lines of a run's log into a JSON; exits 2 when the log is missing, a line is unparsed or a figure is absent."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--require", nargs="+", required=True, help="figures that the log must hold")
    arguments = parser.parse_args()
    try:
        lines = open(arguments.log).read().splitlines()
    except OSError as error:
        print(f"ERROR {error}")
        return 2
    figures = {}
    for line in lines:
        if not line.startswith("FIGURE "):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)", line)
        if not match:
            print(f"ERROR unparsed figure line: {line!r}")
            return 2
        value = match.group(2)
        figures[match.group(1)] = float(value) if "." in value else int(value)
    missing = [name for name in arguments.require if name not in figures]
    if missing:
        print(f"ERROR {arguments.log} has no figure {', '.join(missing)}")
        return 2
    figures["log"] = arguments.log
    with open(arguments.json, "w") as out:
        json.dump(figures, out, indent=2)
        out.write("\n")
    print(f"figures of {arguments.log}: {arguments.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
