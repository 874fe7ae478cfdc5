import collections
import csv
import os

# Room for the held flip-flops in each stripe, counted on the first placement. Run from the
# top of the tree with KC_RUN_DIR holding guide.csv:
#   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json kc_top.json --lpf constr/kc_top.lpf \
#     --run flow/stripe_room.py
# A held flip-flop fits a tile whose other flip-flops share its clock and reset nets, or a tile
# without flip-flops. The table assumes that the unheld cells keep their first-placement sites.
ctx.pack()
exec(compile(open("flow/regions.py").read(), "flow/regions.py", "exec"))

# HELD CELLS
held = dict(stripe_of)
held.update(pulled)
cells = {}
for cell_name, cell in ctx.cells:
    cells[cell_name] = cell
site = {}
with open(os.path.join(directory, "guide.csv")) as placement:
    for row in csv.DictReader(placement):
        site[row["cell"]] = (int(row["x"]), int(row["y"]))
stripe_of_row = {}
for index, (first, last) in enumerate(stripes):
    for y in range(first, last + 1):
        stripe_of_row[y] = index

# FIRST PLACEMENT
distance = collections.Counter()
for name, stripe in held.items():
    first, last = stripes[stripe]
    y = site[name][1]
    distance[max(first - y, y - last, 0)] += 1
tile_sets = collections.defaultdict(set)
tile_flip_flops = collections.Counter()
for name, cell in cells.items():
    if cell.type == "TRELLIS_FF" and name not in held and name in site:
        tile_sets[site[name]].add(control_set(cell)[0])
        tile_flip_flops[site[name]] += 1
logic_tiles = collections.Counter(stripe_of_row[y] for x, y in tiles)
held_sets = collections.defaultdict(collections.Counter)
for name, stripe in held.items():
    if cells[name].type == "TRELLIS_FF":
        held_sets[stripe][control_set(cells[name])[0]] += 1

# TABLE
print("room: rows from the first-placement site to the stripe: " +
      ", ".join("%d: %d" % item for item in sorted(distance.items())))
print("room: %6s %4s %6s %8s %8s %10s %10s" %
      ("stripe", "set", "tiles", "held FF", "own set", "need empty", "empty room"))
for stripe in range(len(stripes)):
    first, last = stripes[stripe]
    used = [xy for xy in tile_sets if first <= xy[1] <= last]
    beyond = 0
    for key, count in held_sets[stripe].items():
        room = sum(8 - tile_flip_flops[xy] for xy in used if tile_sets[xy] == {key})
        beyond += max(0, count - room)
    held_count = sum(held_sets[stripe].values())
    empty = 8 * (logic_tiles[stripe] - len(used))
    print("room: %6d %4s %6d %8d %8d %10d %10d%s" %
          (stripe, SETS[stripe % 3], logic_tiles[stripe], held_count, held_count - beyond, beyond, empty,
           "  short" if beyond > empty else ""))
