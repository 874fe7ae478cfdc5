#!/usr/bin/env python3
import argparse
import collections
import json
import re

WEIGHTS = {"LUT4": 1, "CCU2C": 2}


def sections(path):
    # Section headings are comments in capitals on their own line.
    heading = re.compile(r"^\s*// ([A-Z][A-Z0-9 ,/-]+)$")
    starts = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = heading.match(line.rstrip())
            if match:
                starts.append((number, match.group(1)))
    return starts


def section_of(starts, line):
    name = "PORTS"
    for number, heading in starts:
        if number > line:
            break
        name = heading
    return name


def body_sections(module, starts, source_name):
    # A LUT is charged to the section of the first named net that it drives, or failing that
    # to the section of the first named net found downstream of it.
    location = re.compile(re.escape(source_name) + r":(\d+)")
    named = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        match = location.search(net.get("attributes", {}).get("src", ""))
        if not match:
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                named.setdefault(bit, section_of(starts, int(match.group(1))))
    consumers = collections.defaultdict(list)
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "input":
                    consumers[bit].append(name)
                else:
                    drivers.setdefault(name, []).append(bit)
    totals = collections.Counter()
    for name, cell in module["cells"].items():
        weight = WEIGHTS.get(cell["type"], 0)
        if not weight:
            continue
        frontier = list(drivers.get(name, []))
        seen = set()
        found = None
        while frontier and found is None and len(seen) < 200:
            bit = frontier.pop(0)
            if bit in seen:
                continue
            seen.add(bit)
            if bit in named:
                found = named[bit]
                break
            for consumer in consumers.get(bit, []):
                match = location.search(module["cells"][consumer]["attributes"].get("src", ""))
                if match and not module["cells"][consumer]["type"].startswith(("LUT4", "CCU2C", "TRELLIS")):
                    found = section_of(starts, int(match.group(1)))
                    break
                frontier.extend(drivers.get(consumer, []))
        totals[found or "UNNAMED"] += weight
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("source")
    args = parser.parse_args()

    netlist = json.load(open(args.netlist))
    per_module = collections.Counter()
    for name, module in netlist["modules"].items():
        for cell in module["cells"].values():
            per_module[name] += WEIGHTS.get(cell["type"], 0)

    print("LUT4 by module instance, carry cells counted twice")
    for name, count in sorted(per_module.items(), key=lambda item: -item[1]):
        if count:
            print("  %-60s %6d" % (name, count))
    print("kc_tagger body by section")
    starts = sections(args.source)
    totals = body_sections(netlist["modules"]["kc_tagger"], starts, args.source.split("/")[-1])
    for name, count in sorted(totals.items(), key=lambda item: -item[1]):
        print("  %-60s %6d" % (name, count))
    print("  %-60s %6d" % ("total", sum(per_module.values())))


if __name__ == "__main__":
    main()
