import os
import re

import odb
from openroad import Design, Tech

environment = os.environ
build = environment["BUILD_DIR"]
chain_count = int(environment["SCAN_CHAINS"])
longest = int(environment["SCAN_MAX_LENGTH"])
first_stage = re.compile(environment.get("SCAN_SYNC_FIRST_STAGE", "") or r"(?!)")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_1_spares.odb")
block = design.getBlock()


def index_of(term):
    return int(re.search(r"\[(\d+)\]$", term.getName()).group(1))


def constant_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_tie(inst):
    return inst.getMaster().getName().startswith(("TIELO", "TIEHI"))


# CHAIN PORTS
# A chain of this level starts on a scan input that drives nothing yet and ends on a scan
# output that the RTL ties low, directly or through a port buffer.
inputs = {}
for term in block.getBTerms():
    if re.fullmatch(r"scan_in\[\d+\]", term.getName()):
        net = term.getNet()
        if net is None or not list(net.getITerms()):
            inputs[index_of(term)] = term
outputs = {}
for term in block.getBTerms():
    if not re.fullmatch(r"scan_out\[\d+\]", term.getName()) or term.getNet() is None:
        continue
    driver = constant_driver(term.getNet())
    if driver is None:
        continue
    inst = driver.getInst()
    if is_tie(inst):
        outputs[index_of(term)] = (term, None)
    elif inst.getMaster().getName().startswith("BUF"):
        source = constant_driver(inst.findITerm("A").getNet())
        if source is not None and is_tie(source.getInst()):
            outputs[index_of(term)] = (term, inst)
indices = sorted(set(inputs) & set(outputs))
if len(indices) != chain_count:
    raise SystemExit(f"{len(indices)} free scan port pairs for {chain_count} chains: {indices}")

# STITCH UNITS
# A synchroniser's first stage is followed at once by its second stage, so that its output
# reaches no other flop and no chain ends on it.
def flops_fed_by(net):
    # Data inputs of flops behind a net, through the inverter or buffer that mapping may leave.
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name.startswith("SDF") and iterm.getMTerm().getName() == "D":
            found.append(inst)
        elif name.startswith(("INV", "BUF")) and iterm.isInputSignal():
            found += flops_fed_by(inst.findITerm("Y").getNet())
    return found


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
second_of = {}
for inst in flops:
    if first_stage.search(inst.getName()):
        followers = flops_fed_by(inst.findITerm("QN").getNet())
        if len(followers) != 1:
            raise SystemExit(f"synchroniser stage {inst.getName()} drives {len(followers)} flops")
        second_of[inst.getName()] = followers[0]
seconds = {inst.getName() for inst in second_of.values()}
units = []
for inst in flops:
    if inst.getName() in seconds:
        continue
    units.append([inst, second_of[inst.getName()]] if inst.getName() in second_of else [inst])

# ORDER
# Units are grouped by clock root and taken in a serpentine over horizontal bands, and the
# sequence is cut into chains of equal length, so each chain covers one compact region and
# at most one link of a chain joins two clock roots.
core = block.getCoreArea()
band = design.micronToDBU(float(environment.get("SCAN_BAND", "8")))


# A clock gate passes the clock in shift, so its registers belong to the root above it.
def clock_root(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("ICG"):
            return clock_root(iterm.getInst().findITerm("CLK").getNet())
    return net.getName()


def snake_key(unit):
    x, y = unit[0].getLocation()
    row = (y - core.yMin()) // band
    return (clock_root(unit[0].findITerm("CLK").getNet()), row, x if row % 2 == 0 else -x)


units.sort(key=snake_key)
total = sum(len(unit) for unit in units)
chains = [[] for _ in indices]
target = [total * (c + 1) / len(indices) for c in range(len(indices))]
count = 0
current = 0
for unit in units:
    while current < len(indices) - 1 and count + len(unit) / 2 > target[current]:
        current += 1
    chains[current].extend(unit)
    count += len(unit)

# CONNECT
for chain, index in zip(chains, indices):
    if len(chain) > longest:
        raise SystemExit(f"chain {index} has {len(chain)} flops, over {longest}")
    net = inputs[index].getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in_{index}")
        inputs[index].connect(net)
    for inst in chain:
        inst.findITerm("SI").connect(net)
        net = inst.findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{inst.getName()}_scan")
            inst.findITerm("QN").connect(net)
    term, buffer = outputs[index]
    if buffer is not None:
        buffer.findITerm("A").connect(net)
    else:
        old = term.getNet()
        term.disconnect()
        term.connect(net)
        if not list(old.getITerms()) and not list(old.getBTerms()):
            odb.dbNet_destroy(old)

# Tie cells that only held the scan outputs low are removed.
for inst in list(block.getInsts()):
    if not is_tie(inst):
        continue
    net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal())
    if net is not None and len(list(net.getITerms())) == 1 and not list(net.getBTerms()):
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)

lengths = [len(chain) for chain in chains]
spares = sum(inst.getName().startswith("spare_flop_") for chain in chains for inst in chain)
print(f"scan chains: {len(chains)}, {total} flops ({spares} spare), lengths {min(lengths)} to {max(lengths)}")
with open(f"{build}/scan_chains.txt", "w") as report:
    for chain, index in zip(chains, indices):
        report.write(f"chain {index} {len(chain)} {' '.join(inst.getName() for inst in chain)}\n")
design.writeDb(f"{build}/3_2_scan.odb")
