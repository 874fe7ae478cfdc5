import re

# BLOCK RAM ROWS
# The device has four block RAM rows of 52 sites. Left to the placer, the RAMs of two lanes
# share the rows near the middle of the die, and the routing above and below a full row is the
# most congested of the image. Each lane therefore takes one row, in the order of its link
# pins from top to bottom, and its RAMs lie in the order of the data from the receivers on the
# left to the transmitters on the right: sorter, tagger, framer, one free site between units.
# The host port and ECC log RAMs are left to the placer.
LANE_ROWS = (22, 46, 70, 82)
FIRST_SITE = 13
UNITS = ("sorter", "tagger", "framer")
lane_pattern = re.compile(r"^g_lane\[(\d)\]\.lane_path\.(sorter|tagger|framer)\.")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def bind_ram_rows(ctx, strength):
    sites = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            sites.setdefault(location.y, []).append((location.x, bel))
    lanes = {}
    for name, cell in ctx.cells:
        if cell.type != "DP16KD":
            continue
        match = lane_pattern.match(name)
        if match:
            lanes.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append((name, cell))
    bound = 0
    for lane, units in sorted(lanes.items()):
        row = [bel for x, bel in sorted(sites[LANE_ROWS[lane]])]
        order = []
        for unit in UNITS:
            if order:
                order.append(None)
            order.extend(sorted(units.get(unit, []), key=lambda item: natural(item[0])))
        if FIRST_SITE + len(order) > len(row):
            raise SystemExit("ram rows: lane %d needs %d sites from site %d of %d" %
                             (lane, len(order), FIRST_SITE, len(row)))
        for index, item in enumerate(order):
            if item is not None:
                ctx.bindBel(row[FIRST_SITE + index], item[1], strength)
                bound += 1
    print("ram rows: %d lane RAMs bound in rows %s" % (bound, ", ".join(str(row) for row in LANE_ROWS)))
    if bound == 0:
        raise SystemExit("ram rows: no lane RAM found")
