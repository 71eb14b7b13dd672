import os
import re

import odb
from openroad import Design, Tech

environment = os.environ
build = environment["BUILD_DIR"]
level = environment["DESIGN"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_floorplan.odb")
block = design.getBlock()


def um(value):
    return design.micronToDBU(value)


def snap(value, grid, origin=0):
    return origin + int(round((value - origin) / grid)) * grid


def instances_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: [int(n) for n in re.findall(r"\d+", inst.getName())] or [inst.getName()])


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def keep_out(inst, halo):
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)


core = block.getCoreArea()
halo = um(float(environment["MACRO_HALO"]))
# Macro origins sit on the row grid and on the M4 track grid, so that the bank pins are on track.
macro_grid = um(2.16)
site_width = um(0.054)

if level == "msm_tile":
    # BANK COLUMNS
    # Bank pairs face each other across the bank channel at the west edge: even banks in the
    # outer column mirrored, odd banks in the inner column upright.
    banks = instances_of("fakeram_256x64")
    if len(banks) != 6:
        raise SystemExit(f"expected six banks, found {len(banks)}")
    width = banks[0].getMaster().getWidth()
    height = banks[0].getMaster().getHeight()
    gap = snap(2 * halo + um(0.27), macro_grid) if 2 * halo > 0 else 0
    stack = 3 * height + 2 * gap
    bottom = snap(core.yMin() + (core.dy() - stack) // 2, macro_grid)
    outer_x = core.xMin()
    inner_x = snap(outer_x + width + um(float(environment["BANK_CHANNEL"])), site_width, core.xMin())
    for index, bank in enumerate(banks):
        row = index // 2
        y = bottom + row * (height + gap)
        if index % 2 == 0:
            place(bank, outer_x, y, "MY")
        else:
            place(bank, inner_x, y, "R0")
        keep_out(bank, halo)
        print(f"bank {bank.getName()}: {bank.getOrient()} at {bank.getLocation()}")
else:
    # TILES
    # Tiles 0 and 1 stand upright west of the spine, tiles 2 and 3 mirrored east of it,
    # so that every tile's pin edge faces the spine.
    tiles = instances_of("msm_tile")
    if len(tiles) != 4:
        raise SystemExit(f"expected four tiles, found {len(tiles)}")
    die = block.getDieArea()
    tile_width = tiles[0].getMaster().getWidth()
    tile_height = tiles[0].getMaster().getHeight()
    spine = um(float(environment["SPINE_WIDTH"]))
    column_gap = um(float(environment["TILE_GAP"]))
    middle_x = die.xMin() + die.dx() // 2
    middle_y = die.yMin() + die.dy() // 2
    west_x = middle_x - spine // 2 - tile_width
    east_x = middle_x + spine // 2
    south_y = middle_y - column_gap // 2 - tile_height
    north_y = middle_y + column_gap // 2
    spots = [(west_x, south_y, "R0"), (west_x, north_y, "R0"), (east_x, north_y, "MY"), (east_x, south_y, "MY")]
    for tile, (x, y, orient) in zip(tiles, spots):
        design.evalTclString(
            f"place_macro -macro_name {{{tile.getName()}}} -location {{{x / 1000:.3f} {y / 1000:.3f}}} -orientation {orient}")
        keep_out(tile, halo)
        print(f"tile {tile.getName()}: {tile.getOrient()} at {tile.getLocation()}")

    # SPINE ROWS
    # The top's rows span the spine only, which leaves the channels between tiles plain.
    left = snap(middle_x - spine // 2 + halo, site_width, core.xMin())
    right = snap(middle_x + spine // 2 - halo, site_width, core.xMin())
    for row in list(block.getRows()):
        site = row.getSite()
        name, y, orient = row.getName(), row.getOrigin()[1], row.getOrient()
        odb.dbRow_destroy(row)
        odb.dbRow_create(block, name, site, left, y, orient, "HORIZONTAL", (right - left) // site.getWidth(), site.getWidth())

    # STAGING BANKS
    # The two staging banks stand in the middle of the spine, one above the other.
    staging = instances_of("fakeram_256x64")
    width = staging[0].getMaster().getWidth()
    height = staging[0].getMaster().getHeight()
    x = snap(middle_x - width // 2, site_width, core.xMin())
    gap = snap(2 * halo + um(0.27), macro_grid)
    for bank, (y, orient) in zip(staging, [(snap(middle_y - gap // 2 - height, macro_grid), "R0"),
                                           (snap(middle_y + gap // 2, macro_grid), "MY")]):
        place(bank, x, y, orient)
        keep_out(bank, halo)
        print(f"staging bank {bank.getName()}: {bank.getOrient()} at {bank.getLocation()}")

design.writeDb(f"{build}/2_2_macros.odb")
