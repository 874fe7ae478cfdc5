#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# Unit of a cell, from its instance path in the hierarchical netlist.
RULES = [
    (r"^(g_lane\[\d+\]\.lane_path\.\w+_reset|g_lane_reset\[\d+\]|g_side_reset\[\d+\]|core_reset)\.",
     "lane and core resets"),
    (r"^g_rx\[\d+\]\.receiver\.", "link receiver (12)"),
    (r"^g_rx\[\d+\]\.fifo\.", "receive FIFOs (12)"),
    (r"^g_lane\[\d+\]\.lane_path\.(\w+)\.", "lane {0} (4)"),
    (r"^g_lane\[\d+\]\.", "lane glue (4)"),
    (r"^g_tx\[\d+\]\.fifo\.", "transmit FIFOs (12)"),
    (r"^g_tx\[\d+\]\.transmitter\.", "link transmitter (12)"),
    (r"^cmd_decoder\.", "command decoder"),
    (r"^xing_counter\.", "crossing counter"),
    (r"^(reset_seq|g_request\[\d\])\.", "reset sequencer"),
    (r"^clocks\.", "clock tree"),
    (r"^host\.", "host port"),
    (r"^g_rx\[\d+\]\.counts\.", "link counts (12)"),
]
KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]
# Cells that hold no LUT, flip-flop or block RAM.
IGNORED = {"IDDRX2F", "ODDRX2F", "DELAYF", "IDDRX1F", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "TRELLIS_IO",
           "ECLKBRIDGECS", "USRMCLK", "$scopeinfo"}


def unit_of(path, rules):
    for pattern, name in rules:
        match = re.match(pattern, path)
        if match:
            return name.format(*match.groups()), pattern
    return "top glue", None


def luts(count):
    # A CCU2C holds two LUT4s, and a 16x4 distributed RAM takes four LUT4s of its slices.
    return count["LUT4"] + 2 * count["CCU2C"] + 4 * count["TRELLIS_DPR16X4"]


def row(name, count, width=44):
    return "%-*s %8d %8d %8d %8d %8d %8d" % (width, name, count["LUT4"], count["CCU2C"], count["TRELLIS_DPR16X4"],
                                            luts(count), count["TRELLIS_FF"], count["DP16KD"])


def sub_block(instances, pattern):
    # The instance below the root of the unit, with its indices folded so that the copies in
    # every lane or link add up. Triplicated registers are summed as one line per unit.
    if pattern is None:
        return re.sub(r"\[\d+\]", "[*]", instances[0][0]) if instances else "(own logic)"
    for depth in range(1, len(instances) + 1):
        prefix = ".".join(name for name, module in instances[:depth]) + "."
        match = re.match(pattern, prefix)
        if match and match.end() == len(prefix):
            break
    else:
        return "(own logic)"
    if depth == len(instances):
        return "(own logic)"
    name, module = instances[depth]
    if module == "kc_tmr_reg":
        return "triplicated registers (kc_tmr_reg)"
    if module is None:
        return re.sub(r"\[\d+\]", "[*]", name)
    return "%s (%s)" % (re.sub(r"\[\d+\]", "[*]", name), module)


def signal_of(cell_name):
    # Yosys names a mapped cell after the signal it drives, so the name up to the first cell
    # kind is the signal. The bit index is dropped.
    stem = re.split(r"_(?:LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PFUMX)(?:_|$)", cell_name.lstrip("\\$"))[0]
    return re.sub(r"\[\d+\]", "", stem)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON netlist of kc_top, flattened or with its hierarchy kept")
    parser.add_argument("--blocks", action="store_true", help="break every unit down by sub-block")
    parser.add_argument("--signals", type=int, default=8, help="signals listed under a unit's own logic")
    parser.add_argument("--unit", help="instance path of one block, a regular expression ending in a dot, "
                                       "to break down in place of the units")
    args = parser.parse_args()
    rules = [(args.unit, "selected block")] if args.unit else RULES

    modules = json.load(open(args.netlist))["modules"]
    if "kc_top" not in modules:
        print("units: no kc_top in %s" % args.netlist)
        return 1
    totals = collections.defaultdict(collections.Counter)
    blocks = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    signals = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    unknown = collections.Counter()

    # In a flattened netlist a cell's name carries the instance path of the signal it was named
    # after. A path with a kept triplicated copy below it is a kc_tmr_reg.
    voted = set()
    for name, cell in modules["kc_top"]["cells"].items():
        if cell["type"].split("$")[0] == "kc_tmr_copy":
            voted.add(name.rsplit(".", 1)[0])

    def flat_instances(name):
        parts = re.split(r"\.(?=[A-Za-z_])", name)[:-1]
        return [(part, "kc_tmr_reg" if ".".join(parts[:depth + 1]) in voted else None)
                for depth, part in enumerate(parts)]

    def walk(module, instances):
        for name, cell in modules[module]["cells"].items():
            kind = cell["type"]
            child = modules.get(kind)
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                if not instances:
                    walk(kind, flat_instances(name) + [(name.rsplit(".", 1)[-1], kind.split("$")[0])])
                else:
                    walk(kind, instances + [(name, kind.split("$")[0])])
                continue
            if kind.startswith("$paramod"):
                kind = kind.split("\\")[-1]
            if kind not in KINDS:
                unknown[kind] += 1
            if instances:
                path = ".".join(name for name, module_name in instances + [(name, None)])
                place = instances
            else:
                path = name
                place = flat_instances(name)
            unit, pattern = unit_of(path, rules)
            totals[unit][kind] += 1
            block = sub_block(place, pattern)
            blocks[unit][block][kind] += 1
            if block == "(own logic)":
                signals[unit][signal_of(name.rsplit(".", 1)[-1] if not instances else name)][kind] += 1

    walk("kc_top", [])

    # UNITS
    print("%-44s %8s %8s %8s %8s %8s %8s" % ("unit", "LUT4", "CCU2C", "DPR16X4", "LUTs", "FF", "EBR"))
    grand = collections.Counter()
    for unit in sorted(totals):
        grand.update(totals[unit])
        print(row(unit, totals[unit]))
    print(row("total", grand))

    # SUB-BLOCKS
    if args.blocks:
        for unit in sorted(totals, key=lambda name: -luts(totals[name])):
            print()
            print("%-44s %8s %8s %8s %8s %8s %8s" % (unit, "LUT4", "CCU2C", "DPR16X4", "LUTs", "FF", "EBR"))
            for block in sorted(blocks[unit], key=lambda name: (-luts(blocks[unit][name]), name)):
                print(row("  " + block, blocks[unit][block]))
                if block == "(own logic)":
                    ranked = sorted(signals[unit], key=lambda name: (-luts(signals[unit][name]), name))
                    for signal in ranked[:args.signals]:
                        print(row("    " + signal, signals[unit][signal]))

    ignored = {kind: count for kind, count in unknown.items() if kind not in IGNORED}
    if ignored:
        print("units: cells of no counted kind: " + ", ".join("%s %d" % item for item in sorted(ignored.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
