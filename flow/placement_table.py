import os


def write_placement(ctx, path):
    # Bel location of every placed cell, written whole or not at all.
    with open(path + ".tmp", "w") as out:
        out.write("cell,type,x,y\n")
        for name, cell in ctx.cells:
            if cell.bel is None:
                continue
            location = ctx.getBelLocation(cell.bel)
            out.write("%s,%s,%d,%d\n" % (name.replace(",", ";"), cell.type, location.x, location.y))
    os.replace(path + ".tmp", path)
