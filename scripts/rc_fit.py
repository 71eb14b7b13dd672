"""Fits each routing layer's resistance and capacitance to extraction on a routed level, and
compares the global-route estimate with extraction by net size."""

import argparse
import statistics
import sys

import numpy
import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIZES = [(0, 1), (1, 3), (3, 10), (10, 30), (30, None)]


# SPEF
# Total capacitance in fF, summed resistance in ohms and pin count of every net.
def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    cap_unit = 1.0
    res_unit = 1.0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_unit = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
            elif key == "*D_NET":
                section = "net"
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = nets[name] = {"cap": float(fields[2]) * cap_unit, "res": 0.0, "pins": 0}
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
            elif net is not None:
                if key in ("*I", "*P"):
                    net["pins"] += 1
                elif section == "*RES" and len(fields) >= 4:
                    net["res"] += float(fields[3]) * res_unit
    return nets


# ROUTED LENGTH BY LAYER
def routed_lengths(odb_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    lengths = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        row = [0.0] * (len(LAYERS) + 1)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    row[-1] += 1
                    continue
                layer = shape.getTechLayer().getName()
                if layer in LAYERS:
                    width, height = shape.getDX(), shape.getDY()
                    row[LAYERS.index(layer)] += (max(width, height) - min(width, height)) / microns
        lengths[net.getName().replace("\\", "")] = row
    return lengths


def compare(estimate, extracted):
    common = [name for name in estimate if name in extracted
              and estimate[name]["cap"] > 0.05 and extracted[name]["cap"] > 0.05]
    print("extracted cap (fF)  nets   cap ratio median  sum   two-pin nets  res ratio median  sum")
    for low, high in SIZES:
        chosen = [name for name in common
                  if extracted[name]["cap"] >= low and (high is None or extracted[name]["cap"] < high)]
        if not chosen:
            continue
        caps = [extracted[name]["cap"] / estimate[name]["cap"] for name in chosen]
        cap_sum = sum(extracted[name]["cap"] for name in chosen) / sum(estimate[name]["cap"] for name in chosen)
        pairs = [name for name in chosen if extracted[name]["pins"] == 2
                 and estimate[name]["res"] > 1 and extracted[name]["res"] > 1]
        size = f"{low} to {high}" if high else f"{low} and more"
        line = f"{size:18}  {len(chosen):5}  {statistics.median(caps):16.3f}  {cap_sum:5.3f}"
        if pairs:
            ress = [extracted[name]["res"] / estimate[name]["res"] for name in pairs]
            res_sum = sum(extracted[name]["res"] for name in pairs) / sum(estimate[name]["res"] for name in pairs)
            line += f"  {len(pairs):12}  {statistics.median(ress):16.3f}  {res_sum:5.3f}"
        print(line)


def fit(lengths, extracted):
    names = [name for name, row in lengths.items() if name in extracted and sum(row[:-1]) >= 2]
    table = numpy.array([lengths[name] for name in names])
    caps = numpy.array([extracted[name]["cap"] for name in names])
    used = [index for index in range(len(LAYERS)) if table[:, index].sum() > 100]
    cap_fit, *_ = numpy.linalg.lstsq(table[:, used], caps, rcond=None)
    pairs = numpy.array([extracted[name]["pins"] == 2 for name in names])
    columns = used + [len(LAYERS)]
    res_fit, *_ = numpy.linalg.lstsq(table[pairs][:, columns], numpy.array([extracted[name]["res"] for name in names])[pairs],
                                     rcond=None)
    print(f"{len(names)} routed nets, {int(pairs.sum())} with two pins")
    for index, cap, res in zip(used, cap_fit, res_fit):
        print(f"set_layer_rc -layer {LAYERS[index]} -resistance {res / 1000:.4f} -capacitance {cap:.4f}"
              f"  ;# {table[:, index].sum():.0f} um routed")
    print(f"via resistance {res_fit[-1]:.1f} ohm")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed database")
    parser.add_argument("--extracted", required=True, help="SPEF extracted from the routed database")
    parser.add_argument("--estimate", help="SPEF of the global-route estimate")
    args = parser.parse_args()
    extracted = read_spef(args.extracted)
    if not extracted:
        sys.exit(f"no nets in {args.extracted}")
    fit(routed_lengths(args.routed), extracted)
    if args.estimate:
        compare(read_spef(args.estimate), extracted)


main()
