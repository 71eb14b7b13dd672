import bisect
import math
import os

import odb
from openroad import Design, Tech

environment = os.environ
build = environment["BUILD_DIR"]
flavour = environment["PRIMARY_VT"]
pad = int(environment.get("CELL_PAD", "0"))

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_1_global.odb")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


cells = [inst for inst in block.getInsts() if is_logic(inst)]

# MIX
# Spares are one in a hundred of the level's cells, dealt out in the repeating order below, so
# that every ten spares hold two inverters, two NAND2 and one each of the rest. The kit has no
# 2:1 mux in any flavour, so AO22 stands in for one (with a spare inverter on the select).
# Every spare is in the primary flavour (LVT), the fastest one that doesn't count against the
# SLVT cap.
SHARE = 0.01
ORDER = ["inv", "nand2", "nor2", "flop", "inv", "buf", "nand2", "ao21", "oa21", "ao22"]
MASTERS = {"inv": "INVx2", "buf": "BUFx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "ao21": "AO21x1",
           "oa21": "OA21x2", "ao22": "AO22x1", "flop": "SDFHx1", "tie": "TIELOx1"}
masters = {kind: db.findMaster(f"{stem}_ASAP7_75t_{flavour}") for kind, stem in MASTERS.items()}
missing = [kind for kind, master in masters.items() if master is None]
if missing:
    raise SystemExit(f"no master for spare kinds {missing}")
if block.findInst("spare_tie_0") is not None:
    raise SystemExit("the database already holds spares")

# CORE CLOCK ROOT
# Spare flops hang on the ungated core clock: the core_clk port's net in the tile, and at the
# top the output of the core clock mux that the port feeds.
def register_clocks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()
            and iterm.getInst().getMaster().getName().startswith("SDF") and iterm.getMTerm().getName() == "CLK"]


def output_net(inst):
    return next((iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


root = block.findBTerm("core_clk").getNet()
if not register_clocks(root):
    found = [output_net(iterm.getInst()) for iterm in root.getITerms() if iterm.isInputSignal()
             and not iterm.getInst().getMaster().getName().startswith("ICG")]
    found = [net for net in found if net is not None and register_clocks(net)]
    if len(found) != 1:
        raise SystemExit(f"core_clk reaches registers through {len(found)} cells, not one clock mux")
    root = found[0]
scan_enable = block.findBTerm("scan_en").getNet()

# REGIONS
# The core is cut into equal regions of at most 20 um a side, so that a spare lies within about
# 20 um of every cell of its region. A region of the tile's logic gets about six spares.
REGION = 20.0
columns = math.ceil(core.dx() / (REGION * dbu))
lines = math.ceil(core.dy() / (REGION * dbu))
width = core.dx() / columns
height = core.dy() / lines


def region_of(x, y):
    column = min(max(int((x - core.xMin()) // width), 0), columns - 1)
    line = min(max(int((y - core.yMin()) // height), 0), lines - 1)
    return column, line


members = {}
for inst in cells:
    box = inst.getBBox()
    members.setdefault(region_of((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2), []).append(inst)

# FREE SITES
# Sites under every cell, macro and blockage are taken, cells with their placement padding.
# Global placement leaves cells overlapping and off the rows, so this is an estimate that
# detailed placement later settles.
rows = sorted(block.getRows(), key=lambda row: (row.getOrigin()[1], row.getOrigin()[0]))
row_y = [row.getOrigin()[1] for row in rows]
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
taken = [bytearray(row.getSiteCount()) for row in rows]


def occupy(box, margin):
    first = bisect.bisect_left(row_y, box.yMin() - row_height + 1)
    for index in range(first, len(rows)):
        if row_y[index] >= box.yMax():
            break
        x0 = rows[index].getOrigin()[0]
        low = max((box.xMin() - x0) // site_width - margin, 0)
        high = min(-((x0 - box.xMax()) // site_width) + margin, len(taken[index]))
        if high > low:
            taken[index][low:high] = b"\x01" * (high - low)


for inst in block.getInsts():
    occupy(inst.getBBox(), 0 if inst.getMaster().isBlock() else pad)
for blockage in block.getBlockages():
    occupy(blockage.getBBox(), 0)


def free_spot(master, region, margin):
    # The free run of sites nearest the region's centre, searched row by row outwards.
    x_low = core.xMin() + region[0] * width
    y_low = core.yMin() + region[1] * height
    centre_x, centre_y = x_low + width / 2, y_low + height / 2
    sites = master.getWidth() // site_width
    gap = bytes(sites + 2 * margin)
    best = None
    first = bisect.bisect_left(row_y, y_low)
    for index in range(first, len(rows)):
        y = row_y[index]
        if y + row_height > y_low + height:
            break
        if best is not None and abs(y - centre_y) >= best[0]:
            continue
        x0 = rows[index].getOrigin()[0]
        start = max(math.ceil((x_low - x0) / site_width), 0)
        end = min(int((x_low + width - x0) // site_width), len(taken[index]))
        middle = min(max(int((centre_x - x0) // site_width), start), end)
        candidates = [taken[index].find(gap, middle, end), taken[index].rfind(gap, start, middle + len(gap))]
        for found in candidates:
            if found < 0:
                continue
            x = x0 + (found + margin) * site_width
            distance = abs(x - centre_x) + abs(y - centre_y)
            if best is None or distance < best[0]:
                best = (distance, index, found + margin, x, y)
    return best


def place(inst, region):
    master = inst.getMaster()
    spot = free_spot(master, region, pad) or free_spot(master, region, 0)
    if spot is None:
        # No free site is left in the region: the spare goes to the middle of the region's cells
        # and the detailed placer finds it a row.
        boxes = [member.getBBox() for member in members.get(region, [])]
        if boxes:
            x = sum(box.xMin() for box in boxes) // len(boxes)
            y = sum(box.yMin() for box in boxes) // len(boxes)
        else:
            x = int(core.xMin() + (region[0] + 0.5) * width)
            y = int(core.yMin() + (region[1] + 0.5) * height)
        inst.setLocation(x - x % site_width, y - y % row_height)
        inst.setPlacementStatus("PLACED")
        return False
    _, index, site, x, y = spot
    inst.setOrient(rows[index].getOrient())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    low = max(site - pad, 0)
    high = min(site + master.getWidth() // site_width + pad, len(taken[index]))
    taken[index][low:high] = b"\x01" * (high - low)
    return True


# SHARES
# Each region gets spares in proportion to its cells, and at least one. Every region with a
# free row takes part, not only those with cells here, because legalisation moves cells across
# region edges: on the tile with unit gates two regions without cells at this stage held
# netlist cells after placement.
total = round(SHARE * len(cells))
regions = sorted(set(members) | {(column, line) for column in range(columns) for line in range(lines)
                                 if free_spot(masters["tie"], (column, line), 0)})
exact = {region: total * len(members.get(region, [])) / len(cells) for region in regions}
quota = {region: max(1, int(exact[region])) for region in regions}
left = total - sum(quota.values())
for region in sorted(regions, key=lambda r: int(exact[r]) - exact[r])[:max(left, 0)]:
    quota[region] += 1


# SPARE CELLS
# Each region has one tie cell that holds every spare input low, the flops' D included. Logic
# spares, their tie cells and tie nets are dont_touch, so repair, buffer removal and tie fanout
# repair leave them alone. Spare flops stay free, because the tree builder must connect their
# clock pins, and scan stitching gives them SI and QN.
numbers = {kind: 0 for kind in MASTERS}
listing = []
ties = []
crowded = 0
slot = 0
for count, region in enumerate(regions):
    tie = odb.dbInst_create(block, masters["tie"], f"spare_tie_{count}")
    low = odb.dbNet_create(block, f"spare_low_{count}")
    tie.findITerm("L").connect(low)
    crowded += not place(tie, region)
    for _ in range(quota[region]):
        kind = ORDER[slot % len(ORDER)]
        slot += 1
        inst = odb.dbInst_create(block, masters[kind], f"spare_{kind}_{numbers[kind]}")
        numbers[kind] += 1
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            pin = iterm.getMTerm().getName()
            if kind == "flop" and pin == "CLK":
                iterm.connect(root)
            elif kind == "flop" and pin == "SE":
                iterm.connect(scan_enable)
            elif not (kind == "flop" and pin == "SI"):
                iterm.connect(low)
        crowded += not place(inst, region)
        listing.append(inst)
    numbers["tie"] += 1
    ties.append(tie)

# The global connection skips a dont_touch cell, so supplies are joined first.
block.globalConnect(False, False)
for inst in listing + ties:
    if not inst.getMaster().getName().startswith("SDF"):
        inst.setDoNotTouch(True)
for tie in ties:
    tie.findITerm("L").getNet().setDoNotTouch(True)

# REPORT
with open(f"{build}/spares.txt", "w") as report:
    for inst in listing:
        x, y = inst.getLocation()
        report.write(f"{inst.getName()} {inst.getMaster().getName()} {x / dbu:.3f} {y / dbu:.3f}\n")
mix = ", ".join(f"{kind} {numbers[kind]}" for kind in MASTERS)
print(f"spares: {len(listing)} for {len(cells)} cells ({100.0 * len(listing) / len(cells):.2f}%), "
      f"in {len(regions)} regions of {width / dbu:.2f} x {height / dbu:.2f} um: {mix}")
print(f"spare flops clocked from {root.getName()}, {crowded} spares placed without a free site")
design.writeDb(f"{build}/3_1_spares.odb")
