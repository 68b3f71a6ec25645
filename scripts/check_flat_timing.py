#!/usr/bin/env python3
"""Figures of a flat timing run, from its log, into a JSON; fails on negative slack that signoff/pending does not list.

Exits 2 when the log is missing, incomplete or holds an error, 1 when a figure misses its limit.
"""

import argparse
import json
import re
import sys

CHECKS = {"slow": "setup", "fast": "hold"}


def pending_keys(path):
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--corner", choices=sorted(CHECKS), required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    check = CHECKS[arguments.corner]

    try:
        lines = open(arguments.log).read().splitlines()
        pending = pending_keys(arguments.pending)
    except OSError as error:
        print(f"ERROR {error}")
        return 2

    figures = {}
    for line in lines:
        if re.match(r"\[ERROR|Error:", line):
            print(f"ERROR in the log: {line}")
            return 2
        if line.startswith("FIGURE "):
            words = line.split(" ", 2)
            if len(words) != 3:
                print(f"ERROR unparsed figure line: {line!r}")
                return 2
            value = words[2]
            if re.fullmatch(r"-?\d+(\.\d+)?", value):
                value = float(value) if "." in value else int(value)
            figures[words[1]] = value
            print(line)
    if "flat timing: done" not in lines:
        print("ERROR the run did not reach its end")
        return 2

    required = ["flat_corner", "flat_unannotated_nets", f"flat_{check}_slack_ps", f"flat_{check}_tns_ps",
                f"flat_{check}_failing_endpoints", f"flat_{check}_boundary_slack_ps"]
    required += [f"flat_{check}_boundary{partition}_slack_ps" for partition in range(8)]
    missing = [name for name in required if name not in figures]
    if missing or figures.get("flat_corner") != arguments.corner:
        print(f"ERROR figures missing or of another corner: {missing} {figures.get('flat_corner')}")
        return 2
    with open(arguments.json, "w") as out:
        json.dump(figures, out, indent=2)
        out.write("\n")

    # verdicts
    # a slack of none means no path was found, which only an empty design can give
    failed = 0
    verdicts = [("flat_unannotated_nets", figures["flat_unannotated_nets"] == 0)]
    for name in (f"flat_{check}_slack_ps", f"flat_{check}_boundary_slack_ps"):
        slack = figures[name]
        verdicts.append((name, isinstance(slack, (int, float)) and slack >= 0))
    for name, ok in verdicts:
        key = "silverbell_icf_" + name
        verdict = "PASS" if ok else ("OPEN" if key in pending else "FAIL")
        print(f"{verdict} {name}: {figures[name]}")
        failed += verdict == "FAIL"
    print(f"flat timing {arguments.corner}: {failed} failed, figures in {arguments.json}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
