import collections
import csv
import os
import re
import sys

sys.path.insert(0, "flow")
from placement_table import write_placement

# Placement can leave copies outside their stripe, because the annealer swaps a cell into the
# site of a copy and moves the copy to the cell's old site without a region check. Each such
# copy is moved to the nearest free site of a stripe of its own set before routing, or else
# swapped with a nearby cell that has no region.
SETS = "abc"
RADIUS = 8
copy_pattern = re.compile(r"\.copy_([abc])\.")
index_pattern = re.compile(r"(?:g_power_on|g_request|g_sync|g_lock)\[([012])\]\.")


def wanted_set(cell_name):
    match = copy_pattern.search(cell_name)
    if match:
        return match.group(1)
    match = index_pattern.search(cell_name)
    return SETS[int(match.group(1))] if match else None


set_of_row = {}
tallest = 0
with open(os.path.join(os.environ["KC_RUN_DIR"], "stripes.csv")) as table:
    for stripe in csv.DictReader(table):
        first, last = int(stripe["first_row"]), int(stripe["last_row"])
        tallest = max(tallest, last - first + 1)
        for y in range(first, last + 1):
            set_of_row[y] = stripe["set"]
ROW_RADIUS = 2 * tallest + 2


def region_of(location):
    return set_of_row.get(location.y)


sites = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        location = ctx.getBelLocation(bel)
        sites[(location.x, location.y, kind)].append(bel)

def paired(cell):
    # A flip-flop fed on DI takes its data from the LUT of its own slice, so neither of the
    # two may move alone.
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if cell.type == "TRELLIS_FF" and port_name == "DI":
            return True
        if cell.type == "TRELLIS_COMB" and net.driver.cell is not None and net.driver.cell.name == cell.name:
            for user in net.users:
                if user.port == "DI":
                    return True
    return False


def try_site(cell, old_bel, bel, strength):
    # Take a free site, or swap with a cell that has no region, and keep the move only if
    # both slices stay legal.
    other = ctx.getBoundBelCell(bel)
    if other is not None and (wanted_set(other.name) is not None or other.belStrength != strength
                              or paired(other)):
        return False
    ctx.unbindBel(old_bel)
    if other is not None:
        ctx.unbindBel(bel)
        ctx.bindBel(old_bel, other, strength)
    ctx.bindBel(bel, cell, strength)
    if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old_bel, False):
        return True
    ctx.unbindBel(bel)
    if other is not None:
        ctx.unbindBel(old_bel)
        ctx.bindBel(bel, other, strength)
    ctx.bindBel(old_bel, cell, strength)
    return False


def nearest_sites(home, wanted, kind):
    offsets = [(dx, dy) for dx in range(-RADIUS, RADIUS + 1) for dy in range(-ROW_RADIUS, ROW_RADIUS + 1)
               if set_of_row.get(home.y + dy) == wanted]
    offsets.sort(key=lambda offset: (abs(offset[0]) + abs(offset[1]), abs(offset[1])))
    for dx, dy in offsets:
        yield from sites.get((home.x + dx, home.y + dy, kind), [])


moved = 0
swapped = 0
stuck = []
for cell_name, cell in list(ctx.cells):
    wanted = wanted_set(cell_name)
    if wanted is None or cell.bel is None or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    home = ctx.getBelLocation(cell.bel)
    if region_of(home) == wanted:
        continue
    if paired(cell):
        stuck.append(cell_name)
        continue
    old_bel = cell.bel
    strength = cell.belStrength
    done = False
    for bel in nearest_sites(home, wanted, cell.type):
        if ctx.checkBelAvail(bel) and try_site(cell, old_bel, bel, strength):
            done = True
            moved += 1
            break
    if not done:
        for bel in nearest_sites(home, wanted, cell.type):
            if not ctx.checkBelAvail(bel) and try_site(cell, old_bel, bel, strength):
                done = True
                swapped += 1
                break
    if not done:
        stuck.append(cell_name)

print("regions: moved %d copies into their region set, swapped %d, %d left outside" %
      (moved, swapped, len(stuck)))
for name in stuck[:10]:
    print("regions: left outside " + name)

# PLACEMENT
# Routing moves no cell, so the place of every cell is written here, and the region check of
# the run report reads it even when routing does not finish.
write_placement(ctx, os.path.join(os.environ["KC_RUN_DIR"], "placement.csv"))
