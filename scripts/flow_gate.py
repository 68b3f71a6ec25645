#!/usr/bin/env python3
"""Fail a CI flow run on what the flow's latest layout of a level shows, unless signoff/pending lists it.

Items: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies,
unrouted nets, router violations, negative setup or hold slack. A pending row for an item is keyed
LEVEL_flow_ITEM (no colon, so it is the project's own key).
"""

import argparse
import json
import re
import sys


def pending_keys(path):
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def unmatched_constraints(log_path):
    found = []
    for line in open(log_path):
        if re.search(r"WARNING STA-\d+", line) and re.search(r"not found|matches no|no objects", line):
            found.append(line.strip())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--metrics", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--drc", help="the router's violation count on the final database, one number in a "
                        "file; needed when the latest layout is routed")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        metrics = json.load(open(arguments.metrics))
        unmatched = unmatched_constraints(arguments.log)
        pending = pending_keys(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"flow gate {arguments.level}: cannot run: {error}")
        return 2

    needed = ["unconstrained_endpoints", "illegal_macros", "unconnected_supplies", "unrouted_nets",
              "setup_wns_ps", "hold_wns_ps", "macros"]
    missing = [key for key in needed if key not in metrics]
    if missing:
        print(f"flow gate {arguments.level}: cannot run: metrics lack {', '.join(missing)}")
        return 2

    items = [
        ("unconstrained_endpoints", metrics["unconstrained_endpoints"] == 0, metrics["unconstrained_endpoints"]),
        ("unmatched_constraints", not unmatched, len(unmatched)),
        ("illegal_macros", metrics["illegal_macros"] == 0, metrics["illegal_macros"]),
        ("unconnected_supplies", metrics["unconnected_supplies"] == 0, metrics["unconnected_supplies"]),
        ("setup_slack", metrics["setup_wns_ps"] >= 0, f"{metrics['setup_wns_ps']} ps"),
        ("hold_slack", metrics["hold_wns_ps"] >= 0, f"{metrics['hold_wns_ps']} ps"),
    ]
    if metrics["unrouted_nets"] >= 0:
        # a routed layout is judged on the router's count too, which must be given and readable
        if not arguments.drc:
            print(f"flow gate {arguments.level}: cannot run: the layout is routed and no violation count is given")
            return 2
        try:
            words = open(arguments.drc).read().split()
            if len(words) != 1:
                raise ValueError(f"{arguments.drc} holds {len(words)} words, not one count")
            drc = int(words[0])
        except (OSError, ValueError) as error:
            print(f"flow gate {arguments.level}: cannot run: {error}")
            return 2
        items.append(("unrouted_nets", metrics["unrouted_nets"] == 0, metrics["unrouted_nets"]))
        items.append(("router_violations", drc == 0, drc))
    else:
        print(f"note {arguments.level}: not routed yet, unrouted nets and router violations are not judged")

    failed = 0
    for name, ok, figure in items:
        key = f"{arguments.level}_flow_{name}"
        if ok:
            verdict = "PASS"
        elif key in pending:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict} {key}: {figure}")
    for line in unmatched[:5]:
        print(f"    {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
