#!/usr/bin/env python3
import argparse
import collections
import heapq
import re
import sys

# Hold slack of every register input from the delays that nextpnr writes for the routed design
# (SDF, min:typ:max in ps). Data paths take the min value of every cell and wire delay. Both
# clock paths take the max value, as nextpnr's own analysis does, because the shared part of
# the clock tree can't be early for one register and late for the other. ALLOWANCE covers the
# skew that the delay model does not hold (clock tree variation, jitter) and is assumed.
ALLOWANCE_PS = 100

TRIPLE = r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)"
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE)
IOPATH = re.compile(r"^\s*\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+" + TRIPLE)
CHECK = re.compile(r"^\s*\((SETUPHOLD|HOLD|REMOVAL)\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+"
                   r"\((posedge|negedge)\s+(\S+)\)\s+" + TRIPLE + r"(?:\s+" + TRIPLE + r")?")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*)\)")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\)')


def split_pin(text):
    # The divider is an unescaped slash.
    for index in range(len(text) - 1, -1, -1):
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return text[:index], text[index + 1:]
    raise ValueError("no pin in " + text)


def bare(text):
    return text.strip("()").split()[-1]


def value(triple, corner):
    text = triple[corner]
    return float(text) if text else 0.0


def parse(path):
    wires = []                                   # (source pin, sink pin, min, max)
    arcs = collections.defaultdict(list)         # (instance, input) -> [(output, min, max)]
    checks = []                                  # (instance, data pin, clock pin, clock edge, hold)
    clock_pins = collections.defaultdict(set)    # cell type -> clock pins
    types = {}
    instance = None
    cell_type = None
    unparsed = 0
    with open(path) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(line)
                if not match:
                    unparsed += 1
                    continue
                wires.append((split_pin(match.group(1)), split_pin(match.group(2)),
                              value(match.groups()[2:5], 0), value(match.groups()[2:5], 2)))
            elif stripped.startswith("(IOPATH"):
                match = IOPATH.match(line)
                if not match:
                    unparsed += 1
                    continue
                source = bare(match.group(1))
                arcs[(instance, source)].append((match.group(2), value(match.groups()[2:5], 0),
                                                 value(match.groups()[2:5], 2)))
            elif stripped.startswith(("(SETUPHOLD", "(HOLD", "(REMOVAL")):
                match = CHECK.match(line)
                if not match:
                    unparsed += 1
                    continue
                groups = match.groups()
                hold = groups[7:10] if groups[0] == "SETUPHOLD" else groups[4:7]
                checks.append((instance, bare(groups[1]), groups[3], groups[2], value(hold, 2)))
                clock_pins[cell_type].add(groups[3])
            elif stripped.startswith("(CELLTYPE"):
                cell_type = CELLTYPE.match(line).group(1)
            elif stripped.startswith("(INSTANCE"):
                instance = INSTANCE.match(line).group(1)
                types[instance] = cell_type
    return wires, arcs, checks, clock_pins, types, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--out", required=True, help="CSV of the worst hold slack of every clock")
    args = parser.parse_args()

    wires, arcs, checks, clock_pins, types, unparsed = parse(args.sdf)
    if not wires or not checks:
        print("hold: no wire or no hold check in %s" % args.sdf)
        return 1
    if unparsed:
        print("hold: %d timing lines not parsed" % unparsed)
        return 1

    driver = {}
    fanout = collections.defaultdict(list)
    for source, sink, low, high in wires:
        driver[sink] = (source, low, high)
        fanout[source].append((sink, low))

    def is_clock(instance, pin):
        return pin in clock_pins.get(types.get(instance), ())

    reverse_arcs = collections.defaultdict(list)
    for (instance, pin_in), outputs in arcs.items():
        for pin_out, low, high in outputs:
            reverse_arcs[(instance, pin_out)].append((pin_in, low, high))

    # CLOCKS
    # Walk back from a clock pin through wires and cells to the pin that starts the clock
    # (a PLL output or an input pad). Its name is the clock domain. A cell on the way is
    # passed through its first driven input.
    clock_cache = {}

    def clock_of(pin):
        if pin not in clock_cache:
            root, low, high = pin, 0.0, 0.0
            seen = set()
            while root in driver and root not in seen:
                seen.add(root)
                source, wire_low, wire_high = driver[root]
                low += wire_low
                high += wire_high
                root = source
                through = [entry for entry in reverse_arcs.get(source, ()) if (source[0], entry[0]) in driver]
                if not through:
                    break
                pin_in, arc_low, arc_high = through[0]
                low += arc_low
                high += arc_high
                root = (source[0], pin_in)
            clock_cache[pin] = (root, low, high)
        return clock_cache[pin]

    # LAUNCH
    # Every output reached from a clock pin of its cell starts a path, at the clock arrival
    # plus the min clock-to-output delay.
    starts = collections.defaultdict(list)
    for (instance, pin_in), outputs in arcs.items():
        if not is_clock(instance, pin_in):
            continue
        root, low, high = clock_of((instance, pin_in))
        for pin_out, arc_low, arc_high in outputs:
            starts[root].append(((instance, pin_out), high + arc_low))

    # CAPTURE
    endpoints = collections.defaultdict(dict)
    for instance, data, clock, edge, hold in checks:
        root, low, high = clock_of((instance, clock))
        key = (instance, data)
        required = high + hold + ALLOWANCE_PS
        if key not in endpoints[root] or endpoints[root][key] < required:
            endpoints[root][key] = required

    # MIN ARRIVAL
    # Dijkstra from the launch points of one clock through wires and combinational arcs;
    # a register is not passed through.
    results = []
    for root in sorted(endpoints, key=lambda pin: "/".join(pin)):
        arrival = {}
        previous = {}
        queue = [(time, pin) for pin, time in starts.get(root, ())]
        heapq.heapify(queue)
        for time, pin in queue:
            if pin not in arrival or time < arrival[pin]:
                arrival[pin] = time
        while queue:
            time, pin = heapq.heappop(queue)
            if time > arrival.get(pin, float("inf")):
                continue
            steps = [(sink, time + low) for sink, low in fanout.get(pin, ())]
            if not is_clock(*pin):
                steps += [((pin[0], pin_out), time + low) for pin_out, low, high in arcs.get(pin, ())]
            for target, target_time in steps:
                if target_time < arrival.get(target, float("inf")):
                    arrival[target] = target_time
                    previous[target] = pin
                    heapq.heappush(queue, (target_time, target))

        worst = None
        checked = 0
        kinds = collections.Counter()
        for key, required in endpoints[root].items():
            if key not in arrival:
                continue
            checked += 1
            kinds[types.get(key[0])] += 1
            slack = arrival[key] - required
            if worst is None or slack < worst[0]:
                worst = (slack, key)
        if worst is None:
            continue
        start = worst[1]
        while start in previous:
            start = previous[start]
        results.append(("/".join(root).replace("\\", ""), checked, worst[0] / 1000.0,
                        "/".join(start).replace("\\", ""), "/".join(worst[1]).replace("\\", "")))
        print("hold: %s inputs checked by cell type: %s" % (results[-1][0], ", ".join(
            "%s %d" % item for item in sorted(kinds.items()))))

    with open(args.out, "w") as out:
        out.write("clock,endpoints,worst_slack_ns,allowance_ns,start,end\n")
        for clock, checked, slack, start, end in results:
            out.write("%s,%d,%.3f,%.3f,%s,%s\n" % (clock.replace(",", ";"), checked, slack, ALLOWANCE_PS / 1000.0,
                                                  start.replace(",", ";"), end.replace(",", ";")))
    for clock, checked, slack, start, end in results:
        print("hold: %-50s %7d endpoints, worst slack %6.3f ns  %s -> %s" % (clock, checked, slack, start, end))
    if not results:
        print("hold: no register pair on one clock found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
