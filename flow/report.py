#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

UNITS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "IOLOGIC",
         "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA"]


def read_stripes(path):
    set_of_row = {}
    with open(path) as table:
        for stripe in csv.DictReader(table):
            for y in range(int(stripe["first_row"]), int(stripe["last_row"]) + 1):
                set_of_row[y] = (stripe["set"], int(stripe["stripe"]))
    return set_of_row


def check_regions(path, stripes_path):
    copy_pattern = re.compile(r"\.copy_([abc])\.")
    index_pattern = re.compile(r"(?:g_power_on|g_request|g_sync|g_lock)\[([012])\]\.")
    set_of_row = read_stripes(stripes_path)
    counts = {"a": 0, "b": 0, "c": 0}
    misplaced = []
    bits = collections.defaultdict(list)
    with open(path) as placement:
        for row in csv.DictReader(placement):
            match = copy_pattern.search(row["cell"])
            if match:
                wanted = match.group(1)
                bit = copy_pattern.sub(".copy_*.", row["cell"])
            else:
                match = index_pattern.search(row["cell"])
                if not match:
                    continue
                wanted = "abc"[int(match.group(1))]
                bit = index_pattern.sub(lambda found: found.group(0).replace(found.group(1), "*"), row["cell"])
            counts[wanted] += 1
            y = int(row["y"])
            if set_of_row.get(y, (None,))[0] != wanted:
                misplaced.append(row["cell"])
            if row["type"] == "TRELLIS_FF":
                bits[bit].append((wanted, y))
    print("copies placed: a=%d b=%d c=%d, outside their region: %d" %
          (counts["a"], counts["b"], counts["c"], len(misplaced)))
    for name in misplaced[:10]:
        print("  outside region: " + name)

    # DISTANCE
    # Rows between the two nearest copies of each triplicated flip-flop.
    nearest = collections.Counter()
    shared = 0
    for bit, copies in bits.items():
        if sorted(name for name, y in copies) != ["a", "b", "c"]:
            print("  copies of %s: %s" % (bit, ",".join(name for name, y in copies)))
            misplaced.append(bit)
            continue
        rows = [y for name, y in copies]
        stripes = {set_of_row.get(y, (None, None))[1] for y in rows}
        if len(stripes) < 3:
            shared += 1
        nearest[min(abs(rows[0] - rows[1]), abs(rows[1] - rows[2]), abs(rows[0] - rows[2]))] += 1
    total = sum(nearest.values())
    print("triplicated flip-flops: %d, two copies in one stripe: %d" % (total, shared))
    if total:
        ordered = sorted(nearest.elements())
        print("rows between the nearest copies: min %d, median %d, max %d" %
              (ordered[0], ordered[len(ordered) // 2], ordered[-1]))
        print("  " + ", ".join("%d: %d" % (distance, nearest[distance]) for distance in sorted(nearest)))
    return not misplaced and not shared and min(counts.values()) > 0 and total > 0


def read_table(path, unchecked, empty):
    # Rows of a CSV the check needs, or None after saying why it is missing or empty.
    name = os.path.basename(path)
    if not os.path.exists(path):
        print("%s missing, %s" % (name, unchecked))
        return None
    with open(path) as table:
        rows = list(csv.DictReader(table))
    if not rows:
        print("%s has %s" % (name, empty))
        return None
    return rows


def check_hold(directory):
    ok = True
    log = os.path.join(directory, "pnr.log")
    if os.path.exists(log):
        violations = sum(1 for line in open(log, errors="replace") if "Hold/min time violation for" in line)
        print("nextpnr hold violations: %d" % violations)
        ok &= violations == 0
    else:
        print("pnr.log missing, nextpnr hold check not read")
        ok = False
    rows = read_table(os.path.join(directory, "hold.csv"), "hold not checked", "no clock")
    if not rows:
        return False
    print("%-40s %10s %12s" % ("hold, clock from", "endpoints", "worst ns"))
    for row in rows:
        slack = float(row["worst_slack_ns"])
        ok &= slack >= 0
        print("%-40s %10s %12.3f %s" % (row["clock"], row["endpoints"], slack, "" if slack >= 0 else "FAIL"))
    print("  allowance for clock skew not in the delay model: %s ns (assumed)" % rows[0]["allowance_ns"])
    return ok


# Every synchronizer input must arrive within a period of the clock that takes it. The bits of a
# Gray copy (FIFO pointer or phase) must also arrive within a period of the clock that launches
# them, so that two of its codes are never in flight together. The worst routed delay bounds
# that skew, because no path is shorter than zero.
GRAY_COPY = re.compile(r"\.(?:wr|rd)_(?:pointer|phase)_sync\.")


def check_crossings(path, clocks):
    rows = read_table(path, "clock crossings not checked", "no synchronizer")
    if not rows:
        return False
    periods = {name: 1000.0 / figures["constraint"] for name, figures in clocks.items() if figures["constraint"] > 0}
    ok = True
    paths = 0
    worst = 0.0
    tightest = None
    for row in rows:
        try:
            group = row["synchronizer"]
            delay = float(row["worst_ns"])
            paths += int(row["paths"])
            capture = row["clock"]
            sources = row["source_clocks"].split(";")
            worst = max(worst, delay)
        except (KeyError, TypeError, ValueError, AttributeError):
            print("crossings.csv: unreadable row %s" % row)
            ok = False
            continue
        if capture not in periods:
            print("  %s: clock %s has no constraint, no bound" % (group, capture))
            ok = False
            continue
        bound = periods[capture]
        if GRAY_COPY.search(group):
            if any(source not in periods for source in sources):
                print("  %s: Gray copy from %s, launch clock without a constraint" % (group, ";".join(sources)))
                ok = False
                continue
            bound = min([bound] + [periods[source] for source in sources])
        if delay > bound:
            print("  %s: %.2f ns, bound %.2f ns FAIL" % (group, delay, bound))
            ok = False
        if tightest is None or bound - delay < tightest[0]:
            tightest = (bound - delay, group, delay, bound)
    print("synchronizer inputs: %d groups, %d paths, worst %.2f ns" % (len(rows), paths, worst))
    if tightest:
        print("  least margin %.2f ns: %s, %.2f of %.2f ns" % tightest)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ooc", type=float, help="out-of-context target in MHz")
    parser.add_argument("--ooc-clocks", action="store_true",
                        help="out of context, each clock against its own constraint")
    parser.add_argument("path", help="run directory or report JSON")
    args = parser.parse_args()

    report_path = args.path if args.path.endswith(".json") else os.path.join(args.path, "report.json")
    ok = True
    if os.path.exists(report_path):
        report = json.load(open(report_path))
    else:
        print("%s missing, routing did not finish: clocks and utilisation not checked" %
              os.path.basename(report_path))
        report = {"fmax": {}, "utilization": {}}
        ok = False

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
    directory = os.path.dirname(report_path)
    placement = os.path.join(directory, "placement.csv")
    stripes = os.path.join(directory, "stripes.csv")
    if not args.ooc and not args.ooc_clocks:
        if os.path.exists(placement) and os.path.exists(stripes):
            ok &= check_regions(placement, stripes)
        else:
            print("placement.csv or stripes.csv missing, regions not checked")
            ok = False

    # HOLD
    if not args.ooc:
        ok &= check_hold(directory)

    # CLOCK CROSSINGS
    if not args.ooc and not args.ooc_clocks:
        if report["fmax"]:
            ok &= check_crossings(os.path.join(directory, "crossings.csv"), report["fmax"])
        else:
            print("no clock constraint read, clock crossings not checked")
            ok = False

    if args.path.endswith(".json"):
        name = os.path.basename(report_path).split(".")[0]
    else:
        name = os.path.basename(os.path.abspath(args.path))
    print("%s: %d passed, %d failed" % (name, 1 if ok else 0, 0 if ok else 1))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
