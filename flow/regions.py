# Placement regions from the floorplan table
import os

table = os.environ.get("ROBIN_REGIONS", "constraints/regions.tsv")
kinds = {"logic": {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}, "ram": {"DP16KD"}}

# Read the table: instance prefix, kind of cell, then one rectangle of the region
rectangles = {}
with open(table) as handle:
    for number, line in enumerate(handle, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 6 or words[1] not in kinds:
            raise SystemExit("regions: %s line %d: expected a prefix, logic or ram, and four corners" % (table, number))
        rectangles.setdefault((words[0], words[1]), []).append([int(word) for word in words[2:]])

# Make each region the union of its rectangles
names = {}
for (prefix, kind), boxes in rectangles.items():
    name = "%s/%s" % (prefix, kind)
    x0, y0, x1, y1 = boxes[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    names[(prefix, kind)] = name
    if len(boxes) > 1:
        for bel in ctx.getBels():
            location = ctx.getBelLocation(bel)
            if any(a <= location.x <= c and b <= location.y <= d for a, b, c, d in boxes[1:]):
                ctx.addBelToRegion(name, bel)

# Constrain each cell under a prefix to the region of its kind
counts = {key: 0 for key in names}
for cell_name, cell in ctx.cells:
    for (prefix, kind), name in names.items():
        if cell.type in kinds[kind] and cell_name.startswith(prefix + "."):
            ctx.constrainCellToRegion(cell_name, name)
            counts[(prefix, kind)] += 1
            break

# Fail on a row that matched no cell, because a misspelt prefix would leave its unit free
for (prefix, kind), count in counts.items():
    print("regions: %s %s %d cells" % (prefix, kind, count))
empty = ["%s %s" % key for key, count in counts.items() if count == 0]
if empty:
    raise SystemExit("regions: no cell under " + ", ".join(empty))
