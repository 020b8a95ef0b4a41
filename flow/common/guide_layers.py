# Layers of the long nets and the detoured nets on a global route, from its guide file and
# database: for nets with more than LONG_UM of guides, the share of that wire on each layer, in
# all and in the regions of MAP_BOXES (flow/enq_top/regions.txt); and the nets of at most four
# pins whose guides exceed 2.5 times their pins' half-perimeter plus 40 um. A guide's length is
# its longer side, counted only where that side is longer than a gcell.
# openroad -python; reads DESIGN_DB, DESIGN_GUIDE, optional MAP_BOXES, LONG_UM (100)
import os
from collections import defaultdict

import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"guide layers: FAIL ({message})", flush=True)
    os._exit(1)


db_path = os.environ.get("DESIGN_DB", "")
guide_path = os.environ.get("DESIGN_GUIDE", "")
box_path = os.environ.get("MAP_BOXES", "")
long_um = float(os.environ.get("LONG_UM", "100"))
if not os.path.isfile(db_path):
    fail(f"no database '{db_path}'")
if not os.path.isfile(guide_path) or os.path.getsize(guide_path) == 0:
    fail(f"missing or empty guide file '{guide_path}'")

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"no block in {db_path}")
units = block.getDbUnitsPerMicron()
gcell = block.getGCellTileSize() / units

boxes = []
if box_path:
    with open(box_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 5:
                fail(f"{box_path}:{number}: expected name and four coordinates")
            boxes.append((words[0], *map(float, words[1:])))

guides = defaultdict(list)
with open(guide_path) as handle:
    net = None
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            if net is None:
                fail(f"{guide_path}:{number}: a guide before any net")
            x0, y0, x1, y1 = (int(word) / units for word in words[:4])
            guides[net].append((x0, y0, x1, y1, words[4]))
        elif words[0] not in "()":
            fail(f"{guide_path}:{number}: unparsed line '{line.strip()}'")
if not guides:
    fail("no guides read")


def region(x, y):
    for name, x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "elsewhere"


total = defaultdict(float)
by_region = defaultdict(lambda: defaultdict(float))
long_nets = 0
detours = []
for name, net_guides in guides.items():
    length = 0.0
    pieces = []
    for x0, y0, x1, y1, layer in net_guides:
        side = max(x1 - x0, y1 - y0)
        if side > gcell * 1.01:
            length += side
            pieces.append((side, layer, (x0 + x1) / 2, (y0 + y1) / 2))
    net = block.findNet(name)
    if net is None:
        fail(f"guide net {name} is not in the database")
    pins = [(term.getBBox().xMin(), term.getBBox().yMin()) for term in net.getITerms()]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        pins.append((box.xMin(), box.yMin()))
    if 2 <= len(pins) <= 4:
        xs = [x / units for x, _ in pins]
        ys = [y / units for _, y in pins]
        hpwl = max(xs) - min(xs) + max(ys) - min(ys)
        if length > 2.5 * hpwl + 40:
            detours.append((length, hpwl, name))
    if length <= long_um:
        continue
    long_nets += 1
    for side, layer, x, y in pieces:
        total[layer] += side
        by_region[region(x, y)][layer] += side


def shares(lengths):
    whole = sum(lengths.values())
    return whole, "  ".join(f"{layer} {100 * lengths[layer] / whole:4.1f}%" for layer in LAYERS if whole)


whole, text = shares(total)
print(f"guide layers: {long_nets} nets over {long_um:g} um of guides, {whole / 1000:.1f} mm")
print(f"  all          {text}")
for name in sorted(by_region, key=lambda key: -sum(by_region[key].values())):
    length, text = shares(by_region[name])
    print(f"  {name:<12} {text}  ({length / 1000:.1f} mm)")
detours.sort(reverse=True)
print(f"guide layers: {len(detours)} detoured nets of at most four pins")
for length, hpwl, name in detours[:20]:
    print(f"  {name}: {length:.0f} um of guides on {hpwl:.0f} um")
