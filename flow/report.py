#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

UNITS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "IOLOGIC",
         "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA"]


def region_of(x, y):
    return "abc"[(x + y) % 3]


def check_regions(path):
    copy_pattern = re.compile(r"\.copy_([abc])\.")
    index_pattern = re.compile(r"(?:g_power_on|g_request)\[([012])\]\.")
    counts = {"a": 0, "b": 0, "c": 0}
    misplaced = []
    with open(path) as placement:
        for row in csv.DictReader(placement):
            match = copy_pattern.search(row["cell"])
            if match:
                wanted = match.group(1)
            else:
                match = index_pattern.search(row["cell"])
                if not match:
                    continue
                wanted = "abc"[int(match.group(1))]
            counts[wanted] += 1
            if region_of(int(row["x"]), int(row["y"])) != wanted:
                misplaced.append(row["cell"])
    print("copies placed: a=%d b=%d c=%d, outside their region: %d" %
          (counts["a"], counts["b"], counts["c"], len(misplaced)))
    for name in misplaced[:10]:
        print("  outside region: " + name)
    return not misplaced and min(counts.values()) > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ooc", type=float, help="out-of-context target in MHz")
    parser.add_argument("--ooc-clocks", action="store_true",
                        help="out of context, each clock against its own constraint")
    parser.add_argument("path", help="run directory or report JSON")
    args = parser.parse_args()

    report_path = args.path if args.path.endswith(".json") else os.path.join(args.path, "report.json")
    report = json.load(open(report_path))
    ok = True

    # FREQUENCY
    print("%-40s %10s %10s" % ("clock", "MHz", "target"))
    for clock, figures in sorted(report["fmax"].items()):
        target = args.ooc or figures["constraint"]
        passed = figures["achieved"] >= target
        ok &= passed
        print("%-40s %10.1f %10.1f %s" % (clock, figures["achieved"], target, "" if passed else "FAIL"))
    if not report["fmax"]:
        print("no clock in the report")
        ok = False

    # UTILISATION
    for unit in UNITS:
        figures = report["utilization"].get(unit)
        if figures and figures["used"]:
            print("%-16s %7d of %7d (%.0f%%)" % (unit, figures["used"], figures["available"],
                                                100.0 * figures["used"] / figures["available"]))

    # REGIONS
    placement = os.path.join(os.path.dirname(report_path), "placement.csv")
    if not args.ooc and not args.ooc_clocks:
        if os.path.exists(placement):
            ok &= check_regions(placement)
        else:
            print("placement.csv missing, regions not checked")
            ok = False

    # CLOCK CROSSINGS
    crossings = os.path.join(os.path.dirname(report_path), "crossings.csv")
    if not args.ooc and os.path.exists(crossings):
        with open(crossings) as table:
            rows = list(csv.DictReader(table))
        print("synchronizer inputs: %d groups, %d paths, worst %.2f ns" %
              (len(rows), sum(int(r["paths"]) for r in rows),
               max([float(r["worst_ns"]) for r in rows], default=0.0)))

    if args.path.endswith(".json"):
        name = os.path.basename(report_path).split(".")[0]
    else:
        name = os.path.basename(os.path.abspath(args.path))
    print("%s: %d passed, %d failed" % (name, 1 if ok else 0, 0 if ok else 1))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
