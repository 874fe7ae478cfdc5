#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import os
import re
import sys

from heatmap import read_coordinates

parser = argparse.ArgumentParser(description="Where router2's overused wires lie, from its heatmap files")
parser.add_argument("prefix", help="the prefix given to nextpnr as --router2-heatmap")
parser.add_argument("--iterations", default="", help="comma-separated iterations; default: first, least, last")
parser.add_argument("--tile", type=int, default=10, help="tile edge in grid units")
parser.add_argument("--top", type=int, default=6)
args = parser.parse_args()


def read_grid(iteration):
    return read_coordinates("%s_congestion_by_coordinate_%d.csv" % (args.prefix, iteration))


def read_nets(iteration):
    with open("%s_congestion_by_net_%d.csv" % (args.prefix, iteration)) as handle:
        return [row[0] for row in csv.reader(handle) if row]


# NET GROUPS
# Indices of generate loops are kept for the lane and dropped below it, so a group is one unit
# of one lane (g_lane[0].lane_path.tagger.g_map).
def group(net):
    parts = net.split(".")
    head = parts[0]
    rest = [re.sub(r"\[\d+\]$", "", part) for part in parts[1:4]]
    return ".".join([head] + rest)


pattern = re.compile(re.escape(os.path.basename(args.prefix)) + r"_congestion_by_coordinate_(\d+)\.csv$")
iterations = sorted(int(match.group(1)) for match in
                    (pattern.search(path) for path in glob.glob(args.prefix + "_congestion_by_coordinate_*.csv"))
                    if match)
if not iterations:
    sys.exit("congestion: no heatmap files at %s" % args.prefix)

totals = {iteration: sum(map(sum, read_grid(iteration))) for iteration in iterations}
least = min(iterations, key=lambda iteration: (totals[iteration], iteration))

if args.iterations:
    chosen = [int(value) for value in args.iterations.split(",")]
else:
    chosen = sorted({iterations[0], least, iterations[-1]})

print("iterations %d to %d, least overuse %d at %d" % (iterations[0], iterations[-1], totals[least], least))

for iteration in chosen:
    grid = read_grid(iteration)
    tiles = collections.Counter()
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            if value:
                tiles[(x // args.tile * args.tile, y // args.tile * args.tile)] += value
    groups = collections.Counter(group(net) for net in read_nets(iteration))
    print("iteration %d: overuse %d" % (iteration, totals[iteration]))
    print("  tiles (x, y) from: " + ", ".join("(%d, %d) %d" % (x, y, count)
                                             for (x, y), count in tiles.most_common(args.top)))
    print("  nets: " + ", ".join("%s %d" % (name, count) for name, count in groups.most_common(args.top)))
