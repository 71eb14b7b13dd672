import math
import re
import sys

import odb
from openroad import Design, Tech

level, placed_path, scan_path = sys.argv[1:4]

# SPECIFICATION TARGETS
UTILISATION = 56.0
UTILISATION_TOLERANCE = 1.0
TILE_ASPECT = 1.5
COLUMN_CHANNEL_MAX = 10.0
CHAIN_MAX = 600
CHAIN_SPREAD = 0.10
SLVT_SHARE = 0.25
SPARE_SHARE = (0.8, 1.5)
SPARE_KINDS = ("inv", "buf", "nand2", "nor2", "ao21", "oa21", "ao22", "flop")
SPARE_REGION = 20.0
TOP_LAYER = {"msm_tile": "M6", "msm_engine": "M7"}
SUPPLY_LAYER = {"msm_tile": "M6", "msm_engine": "M9"}

settings = {}
with open(f"flow/{level}.mk") as handle:
    for line in handle:
        match = re.match(rf"^{level}\.(\w+)\s*:?=\s*(.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2)

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


tech = Tech()
design = Design(tech)
design.readDb(placed_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def signal_terms():
    return [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]


def centre_y(box):
    return (box.yMin() + box.yMax()) / 2


def bbox_of(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def inside(box, zone):
    return box.xMin() < zone.xMax() and box.xMax() > zone.xMin() and box.yMin() < zone.yMax() and box.yMax() > zone.yMin()


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


# Spares are added after global placement, so they are taken from the placed database, each
# region's tie cell included.
scan_db = odb.dbDatabase.create()
odb.read_db(scan_db, scan_path)
block_scan = scan_db.getChip().getBlock()
netlist_cells = [inst for inst in block_scan.getInsts() if is_logic(inst)]
spare_cells = [inst for inst in cells if re.fullmatch(r"spare_[a-z0-9]+_\d+", inst.getName())]

# PLACEMENT
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check(not unplaced, f"every instance placed ({len(unplaced)} not)")

# THRESHOLD VOLTAGES
logic = [inst for inst in cells if is_logic(inst)]
slvt = [inst for inst in logic if inst.getMaster().getName().endswith("_SL")]
check(len(slvt) <= SLVT_SHARE * len(logic), f"{len(slvt)} of {len(logic)} cells SLVT ({100.0 * len(slvt) / max(len(logic), 1):.1f}%), at most 25%")

# The assembled engine counts each tile instance's cells with the top's own.
if level == "msm_engine":
    tile_path = placed_path.replace("msm_engine", "msm_tile")
    tile_db = odb.dbDatabase.create()
    odb.read_db(tile_db, tile_path)
    tile_logic = [inst for inst in tile_db.getChip().getBlock().getInsts() if not inst.getMaster().isBlock()
                  and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    tile_slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in tile_logic)
    tiles = sum(inst.getMaster().getName() == "msm_tile" for inst in macros)
    total = len(logic) + tiles * len(tile_logic)
    total_slvt = len(slvt) + tiles * tile_slvt
    check(tiles == 4 and total_slvt <= SLVT_SHARE * total,
          f"assembled engine ({tiles} tiles from {tile_path}): {total_slvt} of {total} cells SLVT "
          f"({100.0 * total_slvt / max(total, 1):.1f}%), at most 25%")

# KEEP-OUTS
halo = round(float(settings["MACRO_HALO"]) * dbu)
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for macro in macros:
    box = macro.getBBox()
    zone = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    covered = any(b.xMin() <= zone.xMin() and b.yMin() <= zone.yMin() and b.xMax() >= zone.xMax() and b.yMax() >= zone.yMax()
                  for b in blockages)
    intruders = [cell.getName() for cell in cells if inside(cell.getBBox(), zone)]
    check(covered and not intruders,
          f"keep-out of {settings['MACRO_HALO']} um round {macro.getName()} ({len(intruders)} cells inside)")

# ROUTING LAYERS
check(settings.get("MAX_LAYER") == TOP_LAYER[level], f"signal routing stops at {TOP_LAYER[level]} (setting {settings.get('MAX_LAYER')})")
limit = layer_number(TOP_LAYER[level])
high_pins = [term.getName() for term in signal_terms() for pin in term.getBPins() for box in pin.getBoxes() if layer_number(box.getTechLayer().getName()) > limit]
check(not high_pins, f"signal pins on {TOP_LAYER[level]} or below ({len(high_pins)} above)")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        if decoder.getLayer() is not None:
            layers.add(decoder.getLayer().getName())
    return layers


high_wires = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is not None
              and any(layer_number(name) > limit for name in wire_layers(net.getWire()))]
check(not high_wires, f"signal wires on {TOP_LAYER[level]} or below ({len(high_wires)} above)")
supply_limit = layer_number(SUPPLY_LAYER[level])
high_supply = [net.getName() for net in block.getNets() if net.isSpecial()
               for swire in net.getSWires() for box in swire.getWires()
               if box.getTechLayer() is not None and layer_number(box.getTechLayer().getName()) > supply_limit]
check(not high_supply, f"supply straps on {SUPPLY_LAYER[level]} or below ({len(high_supply)} above)")

if level == "msm_tile":
    # OUTLINE AND UTILISATION
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in list(block_scan.getInsts()) + spare_cells) / dbu / dbu
    utilisation = 100.0 * area / (um(core.dx()) * um(core.dy()))
    check(float(settings["UTILISATION"]) == UTILISATION, f"utilisation setting {settings['UTILISATION']}% is {UTILISATION}%")
    check(abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE,
          f"scan netlist and {len(spare_cells)} spare cells fill {utilisation:.1f}% of the core (cells and macros), "
          f"target {UTILISATION}%")
    aspect = die.dy() / die.dx()
    check(abs(aspect - TILE_ASPECT) < 0.02, f"tile is {um(die.dx()):.2f} x {um(die.dy()):.2f} um, {aspect:.3f} high for 1 wide")

    # PINS
    off_edge = [t.getName() for t in signal_terms() if bbox_of(t) is None or bbox_of(t).xMax() != die.xMax()]
    check(not off_edge, f"every pin on the long east edge ({len(off_edge)} elsewhere: {off_edge[:3]})")
    middle = die.yMin() + die.dy() / 2
    clock = bbox_of(block.findBTerm("core_clk"))
    step = float(settings["PIN_STEP"]) * dbu
    check(clock is not None and abs(centre_y(clock) - middle) <= step, "clock pin in the middle of the edge")
    offsets = [centre_y(bbox_of(t)) - middle for t in signal_terms() if bbox_of(t) is not None]
    north = sorted(offset for offset in offsets if offset > step / 2)
    south = sorted(-offset for offset in offsets if offset < -step / 2)
    pairs = list(zip(north, south))
    worst = max((abs(a - b) for a, b in pairs), default=0)
    check(len(north) == len(south) or abs(len(north) - len(south)) <= 2,
          f"pin halves balanced about the middle ({len(north)} north, {len(south)} south)")
    check(worst <= step / 2, f"pin places mirror about the middle (worst {um(worst):.3f} um)")

    # BANK COLUMNS
    banks = sorted(macros, key=lambda inst: inst.getLocation()[0])
    check(len(banks) == 6, f"six bank macros ({len(banks)})")
    columns = sorted({inst.getLocation()[0] for inst in banks})
    check(len(columns) == 2, f"banks stand in two columns ({len(columns)})")
    if len(columns) == 2:
        outer = [inst for inst in banks if inst.getLocation()[0] == columns[0]]
        inner = [inst for inst in banks if inst.getLocation()[0] == columns[1]]
        check(all(inst.getOrient() == "MY" for inst in outer), "outer column mirrored (MY), pins facing the channel")
        check(all(inst.getOrient() == "R0" for inst in inner), "inner column upright (R0), pins facing the channel")
        check(columns[0] == core.xMin(), "outer column against the west edge of the core")
        channel = um(inner[0].getBBox().xMin() - outer[0].getBBox().xMax())
        target = float(settings["BANK_CHANNEL"])
        check(abs(channel - target) <= 1.0, f"bank channel {channel:.2f} um, plan {target} um")
else:
    # TILES
    tiles = sorted([inst for inst in macros if inst.getMaster().getName() == "msm_tile"],
                   key=lambda inst: [int(n) for n in re.findall(r"\d+", inst.getName())])
    check(len(tiles) == 4, f"four tiles ({len(tiles)})")
    spine_low = min((t.getBBox().xMax() for t in tiles[:2]), default=0)
    spine_high = max((t.getBBox().xMin() for t in tiles[2:]), default=0)
    if len(tiles) == 4:
        check(all(t.getOrient() == "R0" for t in tiles[:2]) and all(t.getOrient() == "MY" for t in tiles[2:]),
              "tiles 0 and 1 upright, tiles 2 and 3 mirrored")
        check(tiles[0].getBBox().yMax() <= tiles[1].getBBox().yMin() and tiles[3].getBBox().yMax() <= tiles[2].getBBox().yMin(),
              "tiles 0 and 3 south, 1 and 2 north")
        check(spine_low < spine_high, f"spine of {um(spine_high - spine_low):.2f} um between the tile columns")
        for low, high in ((tiles[0], tiles[1]), (tiles[3], tiles[2])):
            gap = um(high.getBBox().yMin() - low.getBBox().yMax())
            check(gap <= COLUMN_CHANNEL_MAX, f"channel of {gap:.2f} um between {low.getName()} and {high.getName()}")
    staging = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    check(all(spine_low <= s.getBBox().xMin() and s.getBBox().xMax() <= spine_high for s in staging),
          "staging banks inside the spine")

    # PINS
    def over_spine(term, edge):
        box = bbox_of(term)
        on_edge = box is not None and (box.yMax() == die.yMax() if edge == "north" else box.yMin() == die.yMin())
        return on_edge and spine_low <= box.xMin() and box.xMax() <= spine_high

    links = [t for t in block.getBTerms() if t.getName().startswith("link_")]
    check(len(links) == 792, f"792 link pins ({len(links)})")
    check(all(over_spine(t, "north") for t in links), "link pins on the north edge over the spine")
    others = [t for t in signal_terms() if not t.getName().startswith("link_")]
    check(all(over_spine(t, "south") for t in others), "stream, AHB and test pins on the south edge over the spine")

# SCAN CHAINS
first_stage = re.compile(settings.get("SCAN_SYNC_FIRST_STAGE") or r"(?!)")
flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
plain = [inst.getName() for inst in block.getInsts() if re.match(r"^(DFF|DHL|DLL|ASYNC)", inst.getMaster().getName())]
check(not plain, f"every flop has its scan twin ({len(plain)} plain)")


def scan_loads(net):
    # Scan inputs reached from a net, through any buffers that repair has put in the way.
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif name.startswith(("BUF", "HB")) and inst.findITerm("Y").getNet() is not None:
            found += scan_loads(inst.findITerm("Y").getNet())
    return found


def reaches_output(net):
    if list(net.getBTerms()):
        return True
    return any(reaches_output(it.getInst().findITerm("Y").getNet()) for it in net.getITerms()
               if it.isInputSignal() and it.getInst().getMaster().getName().startswith(("BUF", "HB"))
               and it.getInst().findITerm("Y").getNet() is not None)


chained = set()
lengths = []
for term in block.getBTerms():
    if not re.fullmatch(r"scan_in\[\d+\]", term.getName()) or term.getNet() is None:
        continue
    net = term.getNet()
    chain = []
    while True:
        following = scan_loads(net)
        if len(following) != 1 or following[0].getName() in chained:
            break
        inst = following[0]
        chain.append(inst)
        chained.add(inst.getName())
        net = inst.findITerm("QN").getNet()
    if not chain:
        continue
    check(reaches_output(net), f"chain from {term.getName()} ({len(chain)} flops) reaches a scan output")
    check(not first_stage.search(chain[-1].getName()), f"chain from {term.getName()} ends on no synchroniser first stage")
    lengths.append(len(chain))
check(not (flops - chained), f"every flop on a chain ({len(flops - chained)} off)")
check(len(lengths) == int(settings["SCAN_CHAINS"]), f"{len(lengths)} chains, setting {settings['SCAN_CHAINS']}")
if lengths:
    check(max(lengths) <= CHAIN_MAX, f"longest chain {max(lengths)} flops, at most {CHAIN_MAX}")
    check(max(lengths) <= (1 + CHAIN_SPREAD) * min(lengths), f"chain lengths {min(lengths)} to {max(lengths)} within 10%")


def reached(net):
    # Everything a net drives, through inverters and buffers.
    found = set()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("INV", "BUF")):
            found |= reached(inst.findITerm("Y").getNet())
        else:
            found.add(inst.getName())
    return found


for inst in block.getInsts():
    if first_stage.search(inst.getName()):
        loads = reached(inst.findITerm("QN").getNet())
        check(len(loads) == 1, f"synchroniser stage {inst.getName()} drives only its second stage ({len(loads)} loads)")

# SPARE CELLS
spares = {}
for inst in spare_cells:
    kind = inst.getName().split("_")[1]
    if kind in SPARE_KINDS:
        spares.setdefault(kind, []).append(inst)
count = sum(len(group) for group in spares.values())
share = 100.0 * count / max(len(netlist_cells), 1)
check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
      f"{count} spares for {len(netlist_cells)} cells of the scan netlist ({share:.2f}%), "
      f"{SPARE_SHARE[0]} to {SPARE_SHARE[1]}%")
absent = [kind for kind in SPARE_KINDS if kind not in spares]
check(not absent, f"every spare kind present ({', '.join(absent) or 'none'} missing)")

BUFFERS = ("BUF", "INV", "HB")


def driver_of(net):
    return next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def input_net(inst):
    return next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())


def from_core_clock_port(net):
    while net is not None:
        if any(term.getName() == "core_clk" for term in net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None or not driver.getMaster().getName().startswith(BUFFERS):
            return False
        net = input_net(driver)
    return False


def on_ungated_core_clock(inst):
    # Up the tree through buffers and inverters to the core_clk port, or at the top to the
    # core clock mux that the port feeds. A clock gate on the way ends the walk.
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if from_core_clock_port(net):
            return True
        driver = driver_of(net)
        if driver is None or driver.getMaster().getName().startswith("ICG"):
            return False
        if not driver.getMaster().getName().startswith(BUFFERS):
            return any(from_core_clock_port(iterm.getNet()) for iterm in driver.getITerms()
                       if iterm.isInputSignal() and iterm.getNet() is not None)
        net = input_net(driver)
    return False


spare_flops = spares.get("flop", [])
unchained = [inst.getName() for inst in spare_flops if inst.getName() not in chained]
check(spare_flops and not unchained, f"every spare flop on a chain ({len(unchained)} of {len(spare_flops)} off)")
gated = [inst.getName() for inst in spare_flops if not on_ungated_core_clock(inst)]
check(spare_flops and not gated,
      f"every spare flop on an ungated core clock branch ({len(gated)} of {len(spare_flops)} not: {gated[:3]})")

# Regions are cut as flow/spares.py cuts them, and a region has logic when it holds a cell of
# the scan netlist, so that buffers of later stages don't count.
columns = math.ceil(core.dx() / (SPARE_REGION * dbu))
lines = math.ceil(core.dy() / (SPARE_REGION * dbu))


def region_of(inst):
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 - core.xMin()
    y = (box.yMin() + box.yMax()) / 2 - core.yMin()
    return (min(max(int(x * columns // core.dx()), 0), columns - 1), min(max(int(y * lines // core.dy()), 0), lines - 1))


names = {inst.getName() for inst in netlist_cells}
with_logic = {region_of(inst) for inst in cells if inst.getName() in names}
with_spare = {region_of(inst) for group in spares.values() for inst in group}
bare = sorted(with_logic - with_spare)
check(not bare, f"every region of {um(core.dx()) / columns:.1f} x {um(core.dy()) / lines:.1f} um with logic holds a spare "
      f"({len(bare)} of {len(with_logic)} without: {bare[:3]})")

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
