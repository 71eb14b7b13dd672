import argparse
import pathlib
import random
import re
import subprocess
import sys

CHAIN_MAX = 600
CHAIN_SPREAD = 0.10
SIGNATURE = 64                 # cycles of pattern that a chain must reproduce
CYCLES = CHAIN_MAX + 2 * SIGNATURE
TIME_LIMIT = 3600
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|HB|INV)")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["msm_tile", "msm_engine"])
parser.add_argument("--work", default="build/scan_sim")
parser.add_argument("--netlist", help="netlist of the level, instead of its latest database")
parser.add_argument("--write-netlist", action="store_true", help="write the level netlist and stop")
args = parser.parse_args()

work = pathlib.Path(args.work) / args.level
work.mkdir(parents=True, exist_ok=True)
failures = []


def verdict():
    print("SCAN SIM PASS" if not failures else f"SCAN SIM FAIL ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def run(command, log, shown=None):
    print(shown or " ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        check(False, f"{command[0]} ran: {error}")
        verdict()
    (work / log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join(result.stderr.splitlines()[-10:]))
        check(False, f"{command[0]} ran (see {work / log})")
        verdict()
    return result.stdout


# NETLISTS
# The latest database of a level gives its netlist: the final netlist when it exists, else the
# last database of the flow from scan stitching on, written out by OpenROAD.
def level_netlist(level):
    final = pathlib.Path(f"build/{level}/6_final.v")
    if final.exists():
        return final
    stitched = sorted(p for p in pathlib.Path(f"build/{level}").glob("*.odb") if p.name >= "3_2")
    if not stitched:
        check(False, f"{level} has a netlist (no {final} and no database from 3_2_scan.odb on)")
        verdict()
    database = stitched[-1]
    written = work / f"{level}.v"
    if not written.exists() or written.stat().st_mtime < database.stat().st_mtime:
        script = work / f"write_{level}.tcl"
        script.write_text(f"read_db {database}\nwrite_verilog {written}\n")
        run(["openroad", "-exit", "-no_splash", str(script)], f"write_{level}.log", f"write_verilog from {database}")
    return written


netlists = {args.level: pathlib.Path(args.netlist) if args.netlist else level_netlist(args.level)}
if args.write_netlist:
    print(netlists[args.level])
    sys.exit(0)
if args.level == "msm_engine":
    netlists["msm_tile"] = level_netlist("msm_tile")


parsed = {}


def parse(path):
    # Ports, cell instances and assignments of the one module in a flat netlist.
    if path in parsed:
        return parsed[path]
    text = pathlib.Path(path).read_text()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S).group(1)
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
            for bit in bits:
                ports[bit] = direction
        elif statement.startswith("assign"):
            left, right = statement[6:].split("=")
            assigns.append((left.strip(), right.strip()))
        elif statement and not statement.startswith("wire"):
            master, name, pin_text = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S).groups()
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pin_text):
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")][::-1]
                    pins.update({f"{pin}[{i}]": bit for i, bit in enumerate(bits)})
                elif value:
                    pins[pin] = value
            instances[name] = (master, pins)
    parsed[path] = (ports, instances, assigns)
    return parsed[path]


# CHAINS IN THE NETLIST
def fanout(level):
    ports, instances, assigns = parse(netlists[level])
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    driven_by = {}
    for left, right in assigns:
        driven_by.setdefault(right, []).append(left)
    return loads, driven_by


# A chain is followed from its scan input through buffers and inverters to each scan flop's SI,
# on from its QN, and at the top through a tile's own chain, up to a scan output.
def trace(level, tile_chains):
    ports, instances, assigns = parse(netlists[level])
    loads, driven_by = fanout(level)

    def follow(net, parity):
        found = [("port", net, parity)] if ports.get(net) == "output" and net.startswith("scan_out") else []
        for left in driven_by.get(net, []):
            found += follow(left, parity)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if FLOP.match(master) and pin == "SI":
                found.append(("flop", name, parity))
            elif REPEATER.match(master) and pin == "A" and "Y" in pins:
                found += follow(pins["Y"], parity ^ master.startswith("INV"))
            elif master == "msm_tile" and pin.startswith("scan_in["):
                found.append(("tile", (name, pin[7:]), parity))
        return found

    chains = {}
    on_chain = {}
    passes = {}
    inputs = sorted((p for p in ports if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    for port in inputs:
        index = int(port[8:-1])
        net, length, parity, through_tile, end = port, 0, 0, False, None
        while end is None:
            ahead = follow(net, 0)
            if len(ahead) != 1:
                end = f"net {net} reaches {len(ahead)} chain elements"
                break
            kind, item, inversion = ahead[0]
            parity ^= inversion
            if kind == "port":
                end = item
            elif kind == "flop":
                if item in on_chain:
                    end = f"flop {item} already on chain {on_chain[item]}"
                    break
                on_chain[item] = index
                length += 1
                parity ^= 1
                net = instances[item][1].get("QN")
            else:
                tile, bit = item
                passes.setdefault(index, []).append((tile, int(bit[1:-1])))
                length += tile_chains[int(bit[1:-1])][0]
                parity ^= tile_chains[int(bit[1:-1])][1]
                through_tile = True
                net = instances[tile][1].get(f"scan_out{bit}")
        chains[index] = (length, parity, end, through_tile)
    all_flops = {name for name, (master, _) in instances.items() if FLOP.match(master)}
    return chains, all_flops, on_chain, passes


tile_chains = {}
if args.level == "msm_engine":
    traced, tile_flops, tile_on_chain, _ = trace("msm_tile", {})
    tile_chains = {index: chain[:2] for index, chain in traced.items()}
chains, all_flops, on_chain, passes = trace(args.level, tile_chains)
chained = set(on_chain)
broken = [f"{index} ends at {end}" for index, (_, _, end, _) in chains.items() if end != f"scan_out[{index}]"]
check(not broken, "every chain of the netlist runs from scan_in[i] to scan_out[i]" +
      (f" (chain {'; '.join(broken[:4])})" if broken else ""))
check(chained == all_flops, f"every flop on a chain ({len(chained)} of {len(all_flops)})")

# CELL MODELS
# Yosys writes a model of every cell from its Liberty function. It leaves out the clock gates,
# whose models are written here, and cells without pins (taps and fill) get empty modules.
libraries = sorted(pathlib.Path("build/lib").glob("asap7sc7p5t_*_SS_*.lib"))
if not libraries:
    check(False, "slow Liberty files in build/lib")
    verdict()
cells = work / "cells.v"
reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libraries)
run(["yosys", "-q", "-l", str(work / "cells.log"), "-p", f"{reads} write_verilog -noattr {cells}"], "yosys.log",
    f"yosys -p 'read_liberty ({len(libraries)} slow libraries); write_verilog {cells}'")
outputs = {name: set(re.findall(r"^\s*output\s+(\w+);", body, re.M))
           for name, body in re.findall(r"^module (\S+)\(.*?\);(.*?)^endmodule", cells.read_text(), re.M | re.S)}

# A cell is a clock gate when its Liberty says so, with the role of each pin. Only the gate with
# a latch open while the clock is low and a test enable (latch_posedge_precontrol) gets a model,
# so a netlist with any other kind stops below for want of one.
gates = {}
for library in libraries:
    text = library.read_text()
    if "clock_gating_integrated_cell" not in text:
        continue
    starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    for this, after in zip(starts, starts[1:] + [None]):
        body = text[this.end():after.start() if after else len(text)]
        kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        if not kind or kind.group(1) != "latch_posedge_precontrol":
            continue
        roles = {}
        for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)(.*?)(?=\bpin\s*\(|\Z)", body, re.S):
            for role in re.findall(r"clock_gate_(\w+)_pin\s*:\s*true", pin_body):
                roles[role] = pin
        if set(roles) == {"clock", "enable", "test", "out"}:
            gates[this.group(1)] = tuple(roles[role] for role in ("clock", "enable", "test", "out"))
if not gates:
    check(False, "clock gate cells in the slow Liberty files")
    verdict()

# The latch is open while the clock is low, so the gated clock rises only on an edge whose
# enable was high before it, and never in the middle of a high phase. With +test_enable_only
# the functional enable is held low inside the model, so a gated flop shifts only when its
# gate's test enable passes the clock.
extra = []
for gate, (clock, enable, test, out) in sorted(gates.items()):
    extra.append(f"module {gate}({clock}, {enable}, {test}, {out});\n  input {clock};\n  input {enable};\n"
                 f"  input {test};\n  output {out};\n  reg functional;\n  reg latched;\n"
                 f"  initial functional = !$test$plusargs(\"test_enable_only\");\n"
                 f"  always @({clock} or {enable} or {test} or functional)\n    if (!{clock})\n"
                 f"      latched <= {enable} & functional | {test};\n  assign {out} = {clock} & latched;\nendmodule\n")
    outputs[gate] = {out}
modelled = set(outputs)
for path in netlists.values():
    for master, pins in parse(path)[1].values():
        if master not in modelled and master not in ("msm_tile", "fakeram_256x64") and not pins:
            extra.append(f"module {master};\nendmodule\n")
            modelled.add(master)
(work / "extra_cells.v").write_text("\n".join(extra))
used = {master for path in netlists.values() for master, _ in parse(path)[1].values()}
missing = sorted(used - modelled - {"msm_tile", "fakeram_256x64"})
check(not missing, "a model for every cell of the netlist" + (f" (none for {' '.join(missing[:6])})" if missing else ""))
if missing:
    verdict()


# CLOCK GATES
# A gate's test enable must come from the level's scan_en through buffers alone, and so must each
# tile's scan_en pin at the top. A flop is behind a gate when its clock passes one.
def source(level, net):
    ports, instances, assigns = parse(netlists[level])
    assigned = dict(assigns)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in outputs.get(master, ()):
            if pin in pins:
                drivers[pins[pin]] = (name, master, pin)
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if ports.get(net) == "input" or re.match(r"1'b[01]$", net):
            return net, inverted
        if net in assigned:
            net = assigned[net]
            continue
        if net not in drivers:
            return f"net {net}", inverted
        name, master, pin = drivers[net]
        if not (REPEATER.match(master) and pin == "Y"):
            return f"{pin} of {master} {name.strip()}", inverted
        inverted ^= master.startswith("INV")
        net = instances[name][1].get("A", "")
    return f"a loop at net {net}", inverted


def behind_gates(level):
    instances = parse(netlists[level])[1]
    loads, driven_by = fanout(level)
    found = set()
    nets = [pins.get(gates[master][3]) for master, pins in instances.values() if master in gates]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        nets += driven_by.get(net, [])
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if FLOP.match(master) and pin == "CLK":
                found.add(name)
            elif REPEATER.match(master) and pin == "A":
                nets.append(pins.get("Y"))
            elif master in gates and pin == gates[master][0]:
                nets.append(pins.get(gates[master][3]))
    return found


def gate_count(level):
    return sum(master in gates for master, _ in parse(netlists[level])[1].values())


unscanned = []
for level in netlists:
    for name, (master, pins) in parse(netlists[level])[1].items():
        if master in gates:
            wanted = [(name, pins.get(gates[master][2]))]
        elif master == "msm_tile":
            wanted = [(name + " scan_en pin", pins.get("scan_en"))]
        else:
            continue
        for label, net in wanted:
            origin, inverted = source(level, net) if net else ("nothing", 0)
            if (origin, inverted) != ("scan_en", 0):
                unscanned.append(f"{label.strip()} in {level}: {'inverted, ' if inverted else ''}{origin}")

gated = behind_gates(args.level)
tiles = []
if args.level == "msm_engine":
    tile_gated = behind_gates("msm_tile")
    tiles = [name for name, (master, _) in parse(netlists[args.level])[1].items() if master == "msm_tile"]
    gated_total = len(gated) + len(tiles) * len(tile_gated)
    flop_total = len(all_flops) + len(tiles) * len(tile_flops)
    print(f"clock gates: {gate_count(args.level)} at the top and {len(tiles)} x {gate_count('msm_tile')} in the "
          f"tiles, with {gated_total} of {flop_total} flops behind them")
else:
    gated_total = len(gated)
    print(f"clock gates: {gate_count(args.level)}, with {gated_total} of {len(all_flops)} flops behind them")
check(not unscanned, "every clock gate's test enable comes from scan_en" +
      (" and so does every tile's scan_en pin" if tiles else "") +
      (f" ({len(unscanned)} not: {'; '.join(unscanned[:4])})" if unscanned else ""))

# SHIFT SIMULATION
count = len(chains)
generator = random.Random(1)
pattern = [[generator.randint(0, 1) for _ in range(count)] for _ in range(CYCLES)]
(work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
image = work / "scan.vvp"
sources = [cells, work / "extra_cells.v", pathlib.Path("tb/fakeram_256x64.v")] + list(netlists.values())
command = ["iverilog", "-g2012", "-o", str(image), "-s", "msm_scan_tb",
           f"-Pmsm_scan_tb.ENGINE={int(args.level == 'msm_engine')}", f"-Pmsm_scan_tb.CHAINS={count}",
           f"-Pmsm_scan_tb.CYCLES={CYCLES}"] + [str(p) for p in sources] + ["tb/msm_scan_tb.sv"]
run(command, "iverilog.log")
run(["vvp", "-n", str(image), f"+pattern={work / 'pattern.txt'}", f"+response={work / 'response.txt'}",
     "+test_enable_only"], "vvp.log")
response = [line.strip()[::-1] for line in (work / "response.txt").read_text().split()]
if len(response) != CYCLES or any(len(line) != count for line in response):
    check(False, f"response of {CYCLES} cycles for {count} chains")
    verdict()

# LENGTH AND INVERSION
# Output bit t of a chain of length n with inversion s is pattern bit t - n xor s.
print(f"{'chain':>5} {'netlist':>8} {'inverts':>8} {'shifted':>8} {'inverts':>8}")
own_lengths = []
mismatched = []
for index, (length, parity, end, through_tile) in sorted(chains.items()):
    seen = [line[index] for line in response]
    found = None
    for delay in range(CYCLES - SIGNATURE + 1):
        for inversion in (0, 1):
            if all(seen[t] == str(pattern[t - delay][index] ^ inversion) for t in range(delay, CYCLES)):
                found = (delay, inversion)
                break
        if found:
            break
    shifted, inverts = (str(found[0]), "yes" if found[1] else "no") if found else ("none", "-")
    agrees = found == (length, parity) and length <= CHAIN_MAX
    print(f"{index:>5} {length:>8} {'yes' if parity else 'no':>8} {shifted:>8} {inverts:>8}  "
          + ("ok" if agrees else "FAIL") + ("  through a tile" if through_tile else ""))
    if not agrees:
        mismatched.append(index)
    if not through_tile:
        own_lengths.append(length)
check(not mismatched, f"every chain shifts as its netlist gives, with at most {CHAIN_MAX} flops")
if own_lengths:
    check(max(own_lengths) <= (1 + CHAIN_SPREAD) * min(own_lengths),
          f"chain lengths {min(own_lengths)} to {max(own_lengths)} within 10%")

# GATED FLOPS
# A gated flop shifts when it lies on a chain that shifted, at the top through its tile's chain.
shifting = set(chains) - set(mismatched)
stuck = [flop for flop in sorted(gated) if on_chain.get(flop) not in shifting]
if tiles:
    owner = {element: index for index, elements in passes.items() for element in elements}
    stuck += [f"{tile}/{flop}" for tile in tiles for flop in sorted(tile_gated)
              if owner.get((tile, tile_on_chain.get(flop))) not in shifting]
first = ", first stuck " + stuck[0].replace("\\", "") if stuck else ""
check(not stuck, f"every gated flop shifts with only its gates' test enables high ({gated_total - len(stuck)} of "
      f"{gated_total}){first}")
verdict()
