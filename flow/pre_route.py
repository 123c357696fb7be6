# Pre-route dump of placement, which routing leaves unchanged, so a run stopped while routing still has its picture
import os

out = os.environ["ROBIN_PNR_OUT"]
with open(os.path.join(out, "placement.tsv"), "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{name}\t{cell.type}\t{location.x}\t{location.y}\n")
