import os
import re

import odb
from openroad import Design, Tech

environment = os.environ
build = environment["BUILD_DIR"]
level = environment["DESIGN"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_macros.odb")
block = design.getBlock()
db_tech = block.getTech()
die = block.getDieArea()
pin_depth = design.micronToDBU(0.3)


def bit_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ports(pattern):
    found = [term for term in block.getBTerms() if re.fullmatch(pattern, term.getName())]
    return sorted(found, key=lambda term: bit_order(term.getName()))


def tracks(layer_name, horizontal):
    layer = db_tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    return grid.getGridY() if horizontal else grid.getGridX()


def make_pin(term, layer_name, centre, edge):
    layer = db_tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    for old in list(term.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(term)
    if edge == "east":
        odb.dbBox_create(pin, layer, die.xMax() - pin_depth, centre - half, die.xMax(), centre + half)
    elif edge == "north":
        odb.dbBox_create(pin, layer, centre - half, die.yMax() - pin_depth, centre + half, die.yMax())
    else:
        odb.dbBox_create(pin, layer, centre - half, die.yMin(), centre + half, die.yMin() + pin_depth)
    pin.setPlacementStatus("FIRM")


def nearest(values, target, taken):
    best = min((v for v in values if v not in taken), key=lambda v: abs(v - target))
    taken.add(best)
    return best


placed = set()

if level == "msm_tile":
    # EAST EDGE
    # The clock pin sits in the middle of the edge. Port 1 and the pass command take the
    # north half, port 0 and the configuration, BIST and scan pins mirror them in the south
    # half, so the order reads the same in R0 and MY and faces the neighbour tile's ports.
    north = ports(r"core_rst_n") + ports(r"cmd_.*") + ports(r"wr1_.*") + ports(r"rd1_.*")
    south = ports(r"scan_.*") + ports(r"cfg_.*") + ports(r"bist_.*") + ports(r"wr0_.*") + ports(r"rd0_.*")
    layers = environment["PIN_LAYERS"].split()
    step = design.micronToDBU(float(environment["PIN_STEP"]))
    middle = die.yMin() + die.dy() // 2
    taken = {layer: set() for layer in layers}
    clock = block.findBTerm("core_clk")
    make_pin(clock, layers[-1], nearest(tracks(layers[-1], True), middle, taken[layers[-1]]), "east")
    placed.add(clock.getName())
    for side, sign in ((north, 1), (south, -1)):
        for index, term in enumerate(side):
            layer = layers[index % len(layers)]
            target = middle + sign * (index + 1) * step
            make_pin(term, layer, nearest(tracks(layer, True), target, taken[layer]), "east")
            placed.add(term.getName())
else:
    # SPINE EDGES
    # Link pins use every second track of M3, M5 and M7 over the spine's north edge, since
    # the top can't reach a pin over a tile. Streams, AHB and test pins take the south edge.
    spine = design.micronToDBU(float(environment["SPINE_WIDTH"]))
    margin = design.micronToDBU(float(environment["SPINE_PIN_MARGIN"]))
    middle = die.xMin() + die.dx() // 2
    low, high = middle - spine // 2 + margin, middle + spine // 2 - margin
    slots = []
    for layer in environment["PIN_LAYERS"].split():
        slots += [(x, layer) for x in tracks(layer, False)[::2] if low <= x <= high]
    slots.sort()

    def spread(terms, edge):
        if len(terms) > len(slots):
            raise SystemExit(f"{len(terms)} pins for {len(slots)} places on the {edge} edge")
        for index, term in enumerate(terms):
            x, layer = slots[index * len(slots) // len(terms)]
            make_pin(term, layer, x, edge)
            placed.add(term.getName())

    links = []
    for direction in ("xm", "xp", "ym", "yp", "zm", "zp"):
        links += ports(rf"link_{direction}_tx_.*") + ports(rf"link_{direction}_rx_.*")
    spread(links, "north")
    test = ports(r"core_clk|fab_clk|test_clk|core_rst_n|fab_rst_n|test_mode|scan_en") + ports(r"scan_(in|out)\[.*")
    spread(ports(r"grid_in_.*") + ports(r"grid_out_.*") + test + ports(r"ahb_.*"), "south")

missing = [term.getName() for term in block.getBTerms() if term.getName() not in placed]
if missing:
    raise SystemExit(f"ports without a place: {missing[:20]}")
print(f"pins: {len(placed)} placed")
design.writeDb(f"{build}/2_3_pins.odb")
