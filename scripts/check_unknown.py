#!/usr/bin/env python3
import argparse
import re
import sys


def partition_outputs(partition_source):
    text = open(partition_source).read()
    names = set()
    for match in re.finditer(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)", text):
        names.add(match.group(1))
    return names


# the nets from a partition output to its clamp may be unknown while the bench forces the outputs
def partition_nets(design_source, outputs, instance_pattern):
    text = open(design_source).read()
    nets = set()
    instances = 0
    for match in re.finditer(r"\bicf_partition\s+(" + instance_pattern + r")\s*\((.*?)\);", text, re.S):
        instances += 1
        for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2)):
            if port in outputs:
                for name in re.findall(r"\\?[A-Za-z_][\w$]*", expression):
                    nets.add(name.lstrip("\\"))
    return instances, nets


def read_saif(path):
    stack = []
    nets = []
    instance = re.compile(r"^\(INSTANCE (\S+)")
    net = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX (\d+)\)")
    depth_of_instance = []
    depth = 0
    for line in open(path):
        line = line.strip()
        found = instance.match(line)
        if found:
            stack.append(found.group(1).replace("\\", ""))
            depth_of_instance.append(depth)
        found = net.match(line)
        if found:
            nets.append((".".join(stack), found.group(1).replace("\\", ""), int(found.group(2))))
            continue
        depth += line.count("(") - line.count(")")
        while depth_of_instance and depth <= depth_of_instance[-1]:
            stack.pop()
            depth_of_instance.pop()
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the top in the bench")
    parser.add_argument("--design", required=True, help="source of the top, RTL or netlist")
    parser.add_argument("--partition", required=True, help="RTL of the partition, for its output ports")
    parser.add_argument("--instances", default=r"u_partition\d+")
    parser.add_argument("--expect-forced", action="store_true", help="fail unless a partition output net was unknown")
    arguments = parser.parse_args()

    outputs = partition_outputs(arguments.partition)
    instances, allowed = partition_nets(arguments.design, outputs, arguments.instances)
    if not outputs or instances != 8 or not allowed:
        print(f"UNKNOWN FAIL could not read the partition connections ({len(outputs)} outputs, {instances} instances)")
        return 1

    inside = re.compile(r"(^|\.)" + arguments.instances + r"(\.|$)")
    checked = 0
    forced = 0
    unknown = []
    for scope, name, time_unknown in read_saif(arguments.saif):
        if scope != arguments.scope and not scope.startswith(arguments.scope + "."):
            continue
        local = scope[len(arguments.scope) + 1:]
        if inside.search(local):
            continue
        base = name.split("[")[0]
        if ((local == "" or "boundary" in local) and base in allowed) or ("clamp" in local and base == "d"):
            forced += time_unknown > 0
            continue
        checked += 1
        if time_unknown > 0:
            unknown.append((time_unknown, scope + "." + name))

    if arguments.expect_forced and forced == 0:
        print("UNKNOWN FAIL no partition output net was ever unknown, so the forcing did not act")
        return 1
    if checked == 0:
        print(f"UNKNOWN FAIL no net of {arguments.scope} in {arguments.saif}")
        return 1
    for time_unknown, path in sorted(unknown, reverse=True)[:30]:
        print(f"UNKNOWN {path} for {time_unknown} time units")
    if unknown:
        print(f"UNKNOWN FAIL {len(unknown)} of {checked} nets of the top were unknown")
        return 1
    print(f"UNKNOWN PASS {checked} net bits of the top never unknown, {forced} partition output bits left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
