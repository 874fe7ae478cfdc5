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
with open(os.path.join(directory, "guide.csv")) as placement:
    for row in csv.DictReader(placement):
        guide[row["cell"]] = int(row["y"])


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
pulled = 0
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
                pulled += 1
        if cell.type == "TRELLIS_COMB" and net.driver.cell.name == cell_name:
            for user in net.users:
                if user.cell.type == "TRELLIS_FF" and user.port == "DI" and wanted_set(user.cell.name) is None:
                    ctx.constrainCellToRegion(user.cell.name, region)
                    pulled += 1

print("regions: %d stripes of %d logic rows, constrained cells a=%d b=%d c=%d, paired cells %d" %
      (len(stripes), HEIGHT, counts["a"], counts["b"], counts["c"], pulled))
print("regions: %d copies in %d carry chains, %d of them left without a region in chains of two or more sets" %
      (sum(len(members) for members in chains.values()), len(chains), len(unplaceable)))
if missing:
    raise SystemExit("regions: %d copies are not in the first placement, e.g. %s" % (len(missing), missing[0]))
if min(counts.values()) == 0:
    raise SystemExit("regions: a region set has no cells, the copies were not found")
