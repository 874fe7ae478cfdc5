import os
import sys

sys.path.insert(0, "flow")
from ram_rows import bind_ram_rows

# PASS ONE
# Pack and place with no region, the same seed and placer and the same block RAM rows as the
# final run, and keep the place of every cell. The region script takes the stripe of each copy
# from it.
ctx.pack()
bind_ram_rows(ctx, STRENGTH_LOCKED)
ctx.place()

directory = os.environ["KC_RUN_DIR"]
with open(os.path.join(directory, "guide.tmp.csv"), "w") as out:
    out.write("cell,type,x,y\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        out.write("%s,%s,%d,%d\n" % (name.replace(",", ";"), cell.type, location.x, location.y))
os.replace(os.path.join(directory, "guide.tmp.csv"), os.path.join(directory, "guide.csv"))
