import collections
import csv
import os
import re

# STRIPES
# Logic rows are counted without the block RAM rows, and every four of them make a stripe.
# The stripes take the sets A, B and C in turn, so the sets have the same number of logic rows.
HEIGHT = 4
SETS = "abc"

logic_rows = set()
width = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width = max(width, location.x + 1)
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        logic_rows.add(location.y)
rows = sorted(logic_rows)
stripes = []
for index in range(0, len(rows) - len(rows) % HEIGHT, HEIGHT):
    stripes.append([rows[index], rows[index + HEIGHT - 1]])
stripes[-1][1] = rows[-1]

directory = os.environ["KC_RUN_DIR"]
with open(os.path.join(directory, "stripes.csv"), "w") as out:
    out.write("stripe,set,first_row,last_row\n")
    for index, (first, last) in enumerate(stripes):
        out.write("%d,%s,%d,%d\n" % (index, SETS[index % 3], first, last))

# Each copy is held in one stripe, a rectangle. The annealer looks for a new site of a cell
# near its place clamped into the bounding box of its region. With one rectangle per region
# it always finds one, where a region made of several stripes has the whole die for its box
# and a cell pushed out of its stripe by a swap is searched for without end.
for index, (first, last) in enumerate(stripes):
    ctx.createRectangularRegion("stripe_%d" % index, 0, first, width - 1, last)

# GUIDE
# The stripe of a copy is the stripe of its set nearest to the row the copy had in the first
# placement, which had no region. The three copies of a bit then sit in neighbouring stripes.
guide = {}
guide_site = {}
with open(os.path.join(directory, "guide.csv")) as placement:
    for row in csv.DictReader(placement):
        guide[row["cell"]] = int(row["y"])
        guide_site[row["cell"]] = (int(row["x"]), int(row["y"]))

# A link's local reset copy is taken to the middle of the cells it drives. The first placement
# puts it between the reset sequencer and its link, 20 to 60 columns from the FIFO it resets,
# and that wire was the worst path of both link clocks in run 20.
local_reset = re.compile(r"^g_[rt]x\[\d+\]\.local_reset\.copy_[abc]\.")
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not local_reset.match(cell_name):
        continue
    sites = []
    for port_name, port in cell.ports:
        if port_name == "Q" and port.net is not None:
            for user in port.net.users:
                if user.cell.name in guide_site:
                    sites.append(guide_site[user.cell.name])
    if sites:
        guide_site[cell_name] = (round(sum(x for x, y in sites) / len(sites)),
                                 round(sum(y for x, y in sites) / len(sites)))
        guide[cell_name] = guide_site[cell_name][1]


def nearest_stripe(name, y):
    best = None
    for index, (first, last) in enumerate(stripes):
        if SETS[index % 3] != name:
            continue
        distance = max(first - y, y - last, 0)
        if best is None or distance < best[0]:
            best = (distance, index)
    return best[1]


# COPIES
# Copies of a triplicated register are found by instance name, and so are the three
# power-on counters, command event crossings and lock and divider synchronizers.
copy_pattern = re.compile(r"\.copy_([abc])\.")
index_pattern = re.compile(r"(?:g_power_on|g_request|g_sync|g_lock)\[([012])\]\.")


def wanted_set(cell_name):
    match = copy_pattern.search(cell_name)
    if match:
        return match.group(1)
    match = index_pattern.search(cell_name)
    return SETS[int(match.group(1))] if match else None


# CARRY CHAINS
# The packer puts a flip-flop fed by a carry cell into the carry chain's cluster, and the chain
# is placed as one. The copies in one chain all take the stripe of the first, and a chain that
# holds copies of two sets can't be placed in stripes at all. Its copies are left without a
# region, and the run report lists them outside their set.
def port_net(cell, wanted):
    for port_name, port in cell.ports:
        if port_name == wanted:
            return port.net
    return None


def chain_root(comb):
    while True:
        net = port_net(comb, "FCI")
        if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
            return comb.name
        comb = net.driver.cell


chains = {}
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or wanted_set(cell_name) is None:
        continue
    net = port_net(cell, "DI")
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
        continue
    driver = net.driver.cell
    if port_net(driver, "FCI") is None and port_net(driver, "FCO") is None:
        continue
    chains.setdefault(chain_root(driver), []).append(cell_name)

chain_stripe = {}
unplaceable = []
for members in chains.values():
    sets = {wanted_set(name) for name in members}
    if len(sets) > 1:
        unplaceable.extend(members)
        continue
    first = sorted(members)[0]
    if first in guide:
        stripe = nearest_stripe(sets.pop(), guide[first])
        for name in members:
            chain_stripe[name] = stripe

counts = {name: 0 for name in SETS}
stripe_of = {}
missing = []
skipped = set(unplaceable)
for cell_name, cell in ctx.cells:
    name = wanted_set(cell_name)
    if name is None or cell_name in skipped:
        continue
    if cell_name not in guide:
        missing.append(cell_name)
        continue
    stripe = chain_stripe.get(cell_name, nearest_stripe(name, guide[cell_name]))
    ctx.constrainCellToRegion(cell_name, "stripe_%d" % stripe)
    stripe_of[cell_name] = stripe
    counts[name] += 1

# PAIRED CELLS
# The packer pairs a flip-flop with the LUT that feeds its DI input, and the pair moves as one.
# A copy paired with a LUT outside the copies pulls that LUT into its stripe, and a flip-flop
# paired with a LUT inside a copy goes into that LUT's stripe.
pulled = {}
for cell_name, cell in list(ctx.cells):
    if cell_name not in stripe_of:
        continue
    region = "stripe_%d" % stripe_of[cell_name]
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        if cell.type == "TRELLIS_FF" and port_name == "DI":
            driver = net.driver.cell
            if driver.type == "TRELLIS_COMB" and wanted_set(driver.name) is None:
                ctx.constrainCellToRegion(driver.name, region)
                pulled[driver.name] = stripe_of[cell_name]
        if cell.type == "TRELLIS_COMB" and net.driver.cell.name == cell_name:
            for user in net.users:
                if user.cell.type == "TRELLIS_FF" and user.port == "DI" and wanted_set(user.cell.name) is None:
                    ctx.constrainCellToRegion(user.cell.name, region)
                    pulled[user.cell.name] = stripe_of[cell_name]

print("regions: %d stripes of %d logic rows, constrained cells a=%d b=%d c=%d, paired cells %d" %
      (len(stripes), HEIGHT, counts["a"], counts["b"], counts["c"], len(pulled)))
print("regions: %d copies in %d carry chains, %d of them left without a region in chains of two or more sets" %
      (sum(len(members) for members in chains.values()), len(chains), len(unplaceable)))
if missing:
    raise SystemExit("regions: %d copies are not in the first placement, e.g. %s" % (len(missing), missing[0]))
if min(counts.values()) == 0:
    raise SystemExit("regions: a region set has no cells, the copies were not found")

# SEED PLACES
# The static placer solves without regions and legalises each cell by a random search around
# its solved place. Two thirds of the held cells are solved outside their stripe, and when the
# search reaches the stripe, most of its tiles already hold flip-flops of other clock and reset
# nets, which all flip-flops of a tile share. Ripping up one cell can't free such a tile, so the
# legaliser searches without end or gives up. Each held flip-flop, LUT, and LUT with its paired
# flip-flop is therefore bound before placement to a site of its stripe near its site in the
# first placement, in a tile of its own control set where one is close. The placer keeps bound
# cells in place while it solves the others. Carry chains and LUT RAMs are left to the
# legaliser, which places clusters first.
def parameter(cell, key, default):
    return str(cell.params[key]).strip() if key in cell.params else default


def control_set(cell):
    # Every flip-flop of a tile shares clock and set/reset, and the two of a slice share the
    # enable, in the legality check of nextpnr-ecp5 (Arch::slices_compatible).
    clock = port_net(cell, "CLK")
    reset = port_net(cell, "LSR")
    enable = port_net(cell, "CE")
    tile_key = (clock.name if clock else None, reset.name if reset else None,
                parameter(cell, "CLKMUX", "CLK") in ("INV", "0"), parameter(cell, "LSRMUX", "LSR") == "INV",
                parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC")
    slice_key = (enable.name if enable else None, parameter(cell, "CEMUX", "1"),
                 parameter(cell, "GSR", "DISABLED"))
    return tile_key, slice_key


def logic_lut(cell):
    return (cell.type == "TRELLIS_COMB" and parameter(cell, "MODE", "LOGIC") == "LOGIC"
            and port_net(cell, "FCI") is None and port_net(cell, "FCO") is None)


held = dict(stripe_of)
held.update(pulled)
for name in chain_stripe:
    held.pop(name, None)

groups = []
grouped = set()
for cell_name, cell in ctx.cells:
    if cell_name not in held or cell_name in grouped or cell.type not in ("TRELLIS_FF", "TRELLIS_COMB"):
        continue
    if cell.type == "TRELLIS_FF":
        net = port_net(cell, "DI")
        driver = net.driver.cell if net is not None else None
        if driver is not None and driver.type == "TRELLIS_COMB":
            if not logic_lut(driver) or held.get(driver.name, held[cell_name]) != held[cell_name]:
                continue
            groups.append((held[cell_name], driver, cell))
            grouped.update((driver.name, cell_name))
        else:
            groups.append((held[cell_name], None, cell))
            grouped.add(cell_name)
    elif logic_lut(cell):
        net = port_net(cell, "F")
        partner = None
        if net is not None:
            for user in net.users:
                if user.port == "DI" and user.cell.type == "TRELLIS_FF":
                    partner = user.cell
        if partner is not None:
            if held.get(partner.name, held[cell_name]) != held[cell_name]:
                continue
            groups.append((held[cell_name], cell, partner))
            grouped.update((cell_name, partner.name))
        else:
            groups.append((held[cell_name], cell, None))
            grouped.add(cell_name)

# Sites of each logic tile by logic cell, slice D first, so slices A and B, which alone can hold
# LUT RAM, stay free longest.
tiles = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        location = ctx.getBelLocation(bel)
        tile = tiles.setdefault((location.x, location.y), {"TRELLIS_COMB": [None] * 8, "TRELLIS_FF": [None] * 8,
                                                           "key": None, "slices": [None] * 4})
        tile[kind][location.z >> 2] = bel
for tile in tiles.values():
    for index, bel in enumerate(tile["TRELLIS_FF"]):
        bound = ctx.getBoundBelCell(bel)
        if bound is not None:
            tile["key"], tile["slices"][index >> 1] = control_set(bound)
columns = sorted({x for x, y in tiles})
LOGIC_CELLS = range(7, -1, -1)
NEW_TILE_COST = 2


def fits(tile, index, lut, flip_flop):
    if lut is not None and ctx.getBoundBelCell(tile["TRELLIS_COMB"][index]) is not None:
        return False
    if flip_flop is None:
        return True
    if ctx.getBoundBelCell(tile["TRELLIS_FF"][index]) is not None:
        return False
    tile_key, slice_key = control_set(flip_flop)
    if tile["key"] is not None and tile["key"] != tile_key:
        return False
    neighbour = tile["TRELLIS_FF"][index ^ 1]
    if ctx.getBoundBelCell(neighbour) is not None and tile["slices"][index >> 1] != slice_key:
        return False
    return True


def seed(stripe, lut, flip_flop):
    first, last = stripes[stripe]
    anchor = lut if lut is not None else flip_flop
    column, row = guide_site[anchor.name]
    row = min(max(row, first), last)
    reach = 4
    while True:
        candidates = []
        for x in columns:
            if abs(x - column) > reach:
                continue
            for y in range(first, last + 1):
                tile = tiles.get((x, y))
                if tile is None:
                    continue
                cost = abs(x - column) + abs(y - row)
                if flip_flop is not None and tile["key"] is None:
                    cost += NEW_TILE_COST
                candidates.append((cost, x, y))
        candidates.sort()
        for cost, x, y in candidates:
            tile = tiles[(x, y)]
            for index in LOGIC_CELLS:
                if fits(tile, index, lut, flip_flop):
                    strength = STRENGTH_STRONG if lut is not None and flip_flop is not None else STRENGTH_WEAK
                    if lut is not None:
                        ctx.bindBel(tile["TRELLIS_COMB"][index], lut, strength)
                    if flip_flop is not None:
                        ctx.bindBel(tile["TRELLIS_FF"][index], flip_flop, strength)
                        tile["key"], tile["slices"][index >> 1] = control_set(flip_flop)
                    return x, y
        if reach > len(columns):
            return None
        reach *= 2


groups.sort(key=lambda group: (group[1] is None or group[2] is None,
                               guide_site[(group[1] or group[2]).name]))
seeded = collections.Counter()
touched = set()
unseeded = []
for stripe, lut, flip_flop in groups:
    site = seed(stripe, lut, flip_flop)
    if site is None:
        unseeded.append((lut or flip_flop).name)
        continue
    touched.add(site)
    seeded["pairs" if lut is not None and flip_flop is not None else "luts" if lut is not None else "flip-flops"] += 1

invalid = [site for site in touched
           if not ctx.isBelLocationValid(tiles[site]["TRELLIS_COMB"][0], False)]
print("regions: seeded %d pairs, %d flip-flops and %d LUTs in %d tiles, %d left to the placer" %
      (seeded["pairs"], seeded["flip-flops"], seeded["luts"], len(touched),
       len(held) + len(chain_stripe) - 2 * seeded["pairs"] - seeded["flip-flops"] - seeded["luts"]))
if unseeded:
    raise SystemExit("regions: %d held cells found no site in their stripe, e.g. %s" % (len(unseeded), unseeded[0]))
if invalid:
    raise SystemExit("regions: %d seeded tiles fail the legality check, e.g. %s" % (len(invalid), invalid[0]))
