"""Overflow of a global-route congestion report, by layer and summed over square tiles.

usage: congestion_map.py REPORT [TILE_UM] [x1 y1 x2 y2]
The optional box (um) is counted on its own, e.g. the tag region. Fails on a report it cannot read.
"""
import re
import sys
from collections import Counter

# arguments
if len(sys.argv) not in (2, 3, 7):
    sys.exit(__doc__)
tile = float(sys.argv[2]) if len(sys.argv) > 2 else 30.0
box = [float(v) for v in sys.argv[3:7]] if len(sys.argv) == 7 else None
entry = re.compile(r"overflow:\s*(\d+)")
where = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")

# overflow by layer and tile
layers, tiles, edges, inside = Counter(), Counter(), 0, 0
pending = None
with open(sys.argv[1]) as report:
    for line in report:
        m = entry.search(line)
        if m:
            pending = int(m.group(1))
            continue
        m = where.search(line)
        if m:
            if pending is None:
                sys.exit(f"bbox without overflow: {line.strip()}")
            x1, y1, x2, y2 = (float(v) for v in m.groups()[:4])
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            layers[m.group(5)] += pending
            tiles[(int(cx // tile), int(cy // tile))] += pending
            edges += 1
            if box and box[0] <= cx <= box[2] and box[1] <= cy <= box[3]:
                inside += pending
            pending = None
if pending is not None:
    sys.exit("report ends inside an entry")

# totals and tile map
total = sum(layers.values())
print("layers: " + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())) + f"; total {total} on {edges} edges")
if box:
    print(f"inside the box: {inside} ({100.0 * inside / total if total else 0:.0f}%)")
if tiles:
    xs = range(0, max(k[0] for k in tiles) + 1)
    ys = range(max(k[1] for k in tiles), -1, -1)
    print("  y\\x " + "".join(f"{int(x * tile):6d}" for x in xs))
    for y in ys:
        print(f"{int(y * tile):5d} " + "".join(f"{tiles[(x, y)]:6d}" for x in xs))
