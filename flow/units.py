#!/usr/bin/env python3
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


def unit_of(path):
    for pattern, name in RULES:
        match = re.match(pattern, path)
        if match:
            return name.format(*match.groups())
    return "top glue"


def main(netlist):
    modules = json.load(open(netlist))["modules"]
    totals = collections.defaultdict(collections.Counter)

    def walk(module, path):
        for name, cell in modules[module]["cells"].items():
            kind = cell["type"]
            child = modules.get(kind)
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                walk(kind, path + name + ".")
            else:
                totals[unit_of(path + name)][kind] += 1

    walk("kc_top", "")

    # LUT EQUIVALENTS
    # A CCU2C holds two LUT4s, and a 16x4 distributed RAM takes four LUT4s of its slices.
    print("%-26s %8s %8s %8s %8s %8s %8s" % ("unit", "LUT4", "CCU2C", "DPR16X4", "LUTs", "FF", "EBR"))
    grand = collections.Counter()
    for unit in sorted(totals):
        count = totals[unit]
        luts = count["LUT4"] + 2 * count["CCU2C"] + 4 * count["TRELLIS_DPR16X4"]
        grand.update(count)
        grand["luts"] += luts
        print("%-26s %8d %8d %8d %8d %8d %8d" % (unit, count["LUT4"], count["CCU2C"], count["TRELLIS_DPR16X4"],
                                                 luts, count["TRELLIS_FF"], count["DP16KD"]))
    print("%-26s %8d %8d %8d %8d %8d %8d" % ("total", grand["LUT4"], grand["CCU2C"], grand["TRELLIS_DPR16X4"],
                                             grand["luts"], grand["TRELLIS_FF"], grand["DP16KD"]))


if __name__ == "__main__":
    main(sys.argv[1])
