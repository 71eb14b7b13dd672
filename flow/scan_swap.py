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

# CLOCK GATES
# Synthesis ties each gate's test enable low. In shift the gate must pass the clock, so the
# test enable joins scan_en. Each gate takes the name of the registers behind it, their common
# prefix with the first register's signal, so that reports show its unit.
gates = 0
names = set()
for instance in list(block.getInsts()):
    if not instance.getMaster().getName().startswith("ICG"):
        continue
    test_enable = instance.findITerm("SE")
    tie = test_enable.getNet()
    test_enable.disconnect()
    test_enable.connect(scan_enable)
    if tie is not None and not any(iterm.isInputSignal() for iterm in tie.getITerms()) and not list(tie.getBTerms()):
        for iterm in list(tie.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(tie)
    registers = sorted(iterm.getInst().getName() for iterm in instance.findITerm("GCLK").getNet().getITerms()
                       if iterm.isInputSignal())
    common = os.path.commonprefix(registers)
    unit = common[: common.rfind(".") + 1]
    signal = re.sub(r"(\\?\[\d+\\?\])*_reg$", "", registers[0][len(unit):])
    name = f"{unit}{signal}_clock_gate"
    suffix = 1
    while name in names:
        name = f"{unit}{signal}_clock_gate_{suffix}"
        suffix += 1
    names.add(name)
    instance.rename(name)
    gates += 1
print(f"clock gates: {gates}, test enables on scan_en")

plain = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
left = [i.getName() for i in block.getInsts() if plain.match(i.getMaster().getName())]
if left:
    raise SystemExit(f"flops without a scan twin: {left[:10]}")
print(f"scan swap: {swapped} flops")
design.writeDb(f"{build}/2_0_scan.odb")
