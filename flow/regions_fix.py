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
# swapped with a nearby cell that has no region. A copy paired with its LUT moves with it into a
# free logic cell.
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
logic_cell = {}
WIDTH = 0
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        location = ctx.getBelLocation(bel)
        sites[(location.x, location.y, kind)].append(bel)
        logic_cell[(location.x, location.y, location.z >> 2, kind)] = bel
        WIDTH = max(WIDTH, location.x + 1)


def partner_of(cell):
    # The LUT that feeds a flip-flop on DI, or the flip-flop that a LUT feeds on DI.
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if cell.type == "TRELLIS_FF" and port_name == "DI":
            return net.driver.cell
        if cell.type == "TRELLIS_COMB" and net.driver.cell is not None and net.driver.cell.name == cell.name:
            for user in net.users:
                if user.port == "DI":
                    return user.cell
    return None


def paired(cell):
    # A flip-flop fed on DI takes its data from the LUT of its own slice, so neither of the
    # two may move alone.
    return partner_of(cell) is not None


def try_pair(cells, bels):
    # Move a LUT and its flip-flop into one free logic cell, and keep the move only if the
    # new tile stays legal.
    old = [cell.bel for cell in cells]
    strengths = [cell.belStrength for cell in cells]
    for bel in old:
        ctx.unbindBel(bel)
    for cell, bel, strength in zip(cells, bels, strengths):
        ctx.bindBel(bel, cell, strength)
    if all(ctx.isBelLocationValid(bel, False) for bel in bels):
        return True
    for bel in bels:
        ctx.unbindBel(bel)
    for cell, bel, strength in zip(cells, old, strengths):
        ctx.bindBel(bel, cell, strength)
    return False


def logic_lut(cell):
    # A LUT in a carry chain or a LUT RAM moves only with its cluster.
    mode = str(cell.params["MODE"]).strip() if "MODE" in cell.params else "LOGIC"
    carry = [port_name for port_name, port in cell.ports if port_name in ("FCI", "FCO") and port.net is not None]
    return mode == "LOGIC" and not carry


def move_pair(cell, wanted):
    # The search for a free logic cell of a legal tile spans the whole width of the stripe rows.
    partner = partner_of(cell)
    if partner is None or partner.bel is None or wanted_set(partner.name) not in (None, wanted):
        print("regions: no pair move for %s, partner %s" % (cell.name, partner.name if partner else None))
        return False
    lut = cell if cell.type == "TRELLIS_COMB" else partner
    if not logic_lut(lut):
        print("regions: no pair move for %s, its LUT %s is not a logic LUT" % (cell.name, lut.name))
        return False
    cells = [cell, partner]
    free = 0
    for bel in nearest_sites(ctx.getBelLocation(cell.bel), wanted, cell.type, radius=WIDTH):
        location = ctx.getBelLocation(bel)
        other = logic_cell.get((location.x, location.y, location.z >> 2, partner.type))
        if other is None or not ctx.checkBelAvail(bel) or not ctx.checkBelAvail(other):
            continue
        free += 1
        if try_pair(cells, [bel, other]):
            return True
    print("regions: no pair move for %s, %d free logic cells tried" % (cell.name, free))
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


def nearest_sites(home, wanted, kind, radius=RADIUS):
    offsets = [(dx, dy) for dx in range(-radius, radius + 1) for dy in range(-ROW_RADIUS, ROW_RADIUS + 1)
               if set_of_row.get(home.y + dy) == wanted]
    offsets.sort(key=lambda offset: (abs(offset[0]) + abs(offset[1]), abs(offset[1])))
    for dx, dy in offsets:
        yield from sites.get((home.x + dx, home.y + dy, kind), [])


# Free sites near the copy, then swaps near it, then free sites anywhere in the stripe rows near
# its row, because a tile of another clock or reset takes no flip-flop.
SEARCHES = ((RADIUS, True, "moved"), (RADIUS, False, "swapped"), (WIDTH, True, "moved"))


def place_single(cell, home, wanted):
    old_bel = cell.bel
    strength = cell.belStrength
    for radius, free, result in SEARCHES:
        for bel in nearest_sites(home, wanted, cell.type, radius=radius):
            if ctx.checkBelAvail(bel) == free and try_site(cell, old_bel, bel, strength):
                return result
    return None


counts = collections.Counter()
stuck = []
for cell_name, cell in list(ctx.cells):
    wanted = wanted_set(cell_name)
    if wanted is None or cell.bel is None or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    home = ctx.getBelLocation(cell.bel)
    if region_of(home) == wanted:
        continue
    if paired(cell):
        result = "pairs" if move_pair(cell, wanted) else None
    else:
        result = place_single(cell, home, wanted)
    if result is None:
        stuck.append(cell_name)
    else:
        counts[result] += 1

print("regions: moved %d copies into their region set, swapped %d, moved %d with their paired cell, "
      "%d left outside" % (counts["moved"], counts["swapped"], counts["pairs"], len(stuck)))
for name in stuck[:10]:
    print("regions: left outside " + name)

# PLACEMENT
# Routing moves no cell, so the place of every cell is written here, and the region check of
# the run report reads it even when routing does not finish.
write_placement(ctx, os.path.join(os.environ["KC_RUN_DIR"], "placement.csv"))
