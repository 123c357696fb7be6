# Placement regions from the floorplan table
import os

table = os.environ.get("ROBIN_REGIONS", "constraints/regions.tsv")
placed_types = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}

# Read the table: instance prefix, then the region's corners
rows = []
with open(table) as handle:
    for number, line in enumerate(handle, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 5:
            raise SystemExit("regions: %s line %d: expected a prefix and four corners" % (table, number))
        rows.append((words[0], [int(word) for word in words[1:]]))

# Create one region per row and constrain each logic cell under its prefix
counts = {}
for prefix, (x0, y0, x1, y1) in rows:
    ctx.createRectangularRegion(prefix, x0, y0, x1, y1)
    counts[prefix] = 0
for name, cell in ctx.cells:
    if cell.type not in placed_types:
        continue
    for prefix, _ in rows:
        if name.startswith(prefix + "."):
            ctx.constrainCellToRegion(name, prefix)
            counts[prefix] += 1
            break

# Fail on a row that matched no cell, because a misspelt prefix would leave its unit free
for prefix, count in counts.items():
    print("regions: %s %d cells" % (prefix, count))
empty = [prefix for prefix, count in counts.items() if count == 0]
if empty:
    raise SystemExit("regions: no cell under " + ", ".join(empty))
