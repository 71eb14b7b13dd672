import os
import re

import odb
from openroad import Design, Tech

environment = os.environ
build = environment["BUILD_DIR"]

tech = Tech()
for lef in [environment["TECH_LEF"]] + environment["CELL_LEFS"].split() + environment["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(f"{build}/1_synth.v")
design.link(environment["DESIGN"])
block = design.getBlock()
db = tech.getDB()

# SCAN TWINS
# Every plain flop has a scan flop of the same drive and threshold voltage, and both have only QN.
twin_of = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$")
scan_enable = block.findBTerm("scan_en").getNet()
swapped = 0
for instance in list(block.getInsts()):
    match = twin_of.match(instance.getMaster().getName())
    if not match:
        continue
    edge, drive, flavour = match.groups()
    twin = db.findMaster(f"SDF{edge}x{drive}_ASAP7_75t_{flavour}")
    name = instance.getName()
    nets = {pin: instance.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst_destroy(instance)
    replacement = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            replacement.findITerm(pin).connect(net)
    replacement.findITerm("SE").connect(scan_enable)
    swapped += 1

plain = re.compile(r"^(DFF|DHL|DLL|ASYNC|ICG)")
left = [i.getName() for i in block.getInsts() if plain.match(i.getMaster().getName())]
if left:
    raise SystemExit(f"flops without a scan twin: {left[:10]}")
print(f"scan swap: {swapped} flops")
design.writeDb(f"{build}/2_0_scan.odb")
