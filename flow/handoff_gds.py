import sys

import pya

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# LAYOUTS
block_layout = pya.Layout()
block_layout.read(block_gds)
top_layout = pya.Layout()
top_layout.read(top_gds)
block = block_layout.cell(block_name)
top = top_layout.cell(top_name)
placed = top_layout.cell(block_name)
if block is None or top is None or placed is None:
    raise SystemExit(f"FAIL  {block_name} in {block_gds}, {top_name} and {block_name} in {top_gds} must all exist")

# INSTANCES
copies = sum(parent.child_inst().cell_inst.size() for parent in placed.each_parent_inst())
check(copies == int(instances), f"{top_name} places {copies} copies of {block_name} (expected {instances})")
check(placed.bbox().to_dtype(top_layout.dbu) == block.bbox().to_dtype(block_layout.dbu),
      f"{block_name} spans {placed.dbbox()} in {top_name}, {block.dbbox()} on its own")
check(placed.child_instances() == block.child_instances(),
      f"{block_name} holds {placed.child_instances()} instances in {top_name}, {block.child_instances()} on its own")

# LAYOUT OF EVERY LAYER
# Each layer of the block, flattened, must equal the same layer under the top's copy of the cell,
# which an abstract or an empty cell never does.
compared = 0
for index in block_layout.layer_indexes():
    info = block_layout.get_info(index)
    own = pya.Region(block.begin_shapes_rec(index))
    if own.count() == 0:
        continue
    match = top_layout.find_layer(info)
    if match is None:
        check(False, f"layer {info} of {block_name} is missing in {top_name}")
        continue
    inside = pya.Region(placed.begin_shapes_rec(match))
    difference = own ^ inside
    check(difference.is_empty(), f"layer {info}: {own.count()} shapes, {difference.count()} differ in {top_name}")
    compared += 1
check(compared > 0, f"{compared} layers compared")

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
