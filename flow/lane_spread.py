#!/usr/bin/env python3
import csv
import math
import re
import statistics
import sys

if len(sys.argv) < 2:
    sys.exit("usage: lane_spread.py placement.csv ...")

pattern = re.compile(r"g_lane\[(\d)\]\.lane_path\.(\w+)")


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centroid(points):
    return (statistics.mean(x for x, _ in points), statistics.mean(y for _, y in points))


# SPREAD OF EACH LANE
# Mean distance of a lane's logic cells from their centroid, and the distance of its tagger's
# centroid from its sorter's and its framer's, in tiles.
for path in sys.argv[1:]:
    lanes = {}
    with open(path) as placement:
        for row in csv.DictReader(placement):
            match = pattern.match(row["cell"])
            if match and row["type"] in ("TRELLIS_COMB", "TRELLIS_FF"):
                units = lanes.setdefault(int(match.group(1)), {})
                units.setdefault(match.group(2), []).append((int(row["x"]), int(row["y"])))
    if not lanes:
        sys.exit("lane_spread: no lane cells in " + path)

    fields = []
    for lane, units in sorted(lanes.items()):
        cells = [point for points in units.values() for point in points]
        middle = centroid(cells)
        radius = statistics.mean(distance(point, middle) for point in cells)
        tagger, sorter, framer = (centroid(units[name]) for name in ("tagger", "sorter", "framer"))
        fields.append("lane %d radius %.1f, tagger to sorter %.1f, to framer %.1f" %
                      (lane, radius, distance(tagger, sorter), distance(tagger, framer)))
    print(path + ": " + "; ".join(fields))
