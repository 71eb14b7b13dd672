import os

from openroad import Design, Tech

# The top is fed from the chip's bumps: VDD and VSS each on a 50 um grid of 16 um pads, the
# two grids offset by half a pitch in x and y. A pad feeds the M9 straps of its own net that
# run under it over their whole overlap. Sign-off takes each feed point as a square of the
# strap's width, so the points stand one strap width apart along each overlap.
environment = os.environ
build = environment["BUILD_DIR"]
pitch = 50.0
pad = 16.0
offsets = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/{environment.get('SOURCES_DB', '6_final.odb')}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu

lines = ["[power.sources]"]
for net_name, (start_x, start_y) in offsets.items():
    straps = []
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    points = []
    y = start_y
    while y + pad / 2 <= height:
        x = start_x
        while x + pad / 2 <= width:
            for left, bottom, right, top in straps:
                low_x, high_x = max(left, x - pad / 2), min(right, x + pad / 2)
                low_y, high_y = max(bottom, y - pad / 2), min(top, y + pad / 2)
                if low_x < high_x and low_y < high_y:
                    strap_width = right - left
                    count = max(1, int((high_y - low_y) / strap_width))
                    first = (low_y + high_y) / 2 - (count - 1) * strap_width / 2
                    for index in range(count):
                        points.append((round((low_x + high_x) / 2, 3), round(first + index * strap_width, 3)))
            x += pitch
        y += pitch
    if not points:
        raise SystemExit(f"no M9 strap of {net_name} under any pad")
    entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
    lines.append(f"{net_name} = [{entries}]")
    print(f"{net_name}: {len(points)} feed points")

with open(f"{build}/bump_sources.toml", "w") as handle:
    handle.write("\n".join(lines) + "\n")
