import argparse
import glob
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

CORE_PERIOD_NS = 0.8889
TILE_INSTANCE = "u_tile0"                   # the tile that the tile's sign-off dumps
UNIT_DEPTH = 2
TOP_UNITS = 15
PIN_COVERAGE = 0.95                         # share of cell pins that the activity must reach
CLOCK_SLEW_PS = 20                          # clock pin slew taken for a netlist without a clock tree (TT)
MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("R", "L", "SL")
SHARED_RTL = ("msm_pkg.sv", "msm_bank.sv", "msm_bist_engine.sv")
TILE_RTL = ("msm_tile.sv", "msm_tile_access.sv", "msm_tile_conv.sv", "msm_tile_stream.sv", "msm_lane.sv",
            "msm_line_walk.sv")
BENCH = ("tb/msm_tb_link.sv", "tb/msm_tb.sv")
CLOCK_PORTS = ("core_clk", "fab_clk", "test_clk")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
MACROS = ("fakeram_256x64", "msm_tile")
CANDIDATES = {
    "msm_tile": (("BIST engine", r"^u_bist$"), ("collars", r"^u_access\.g_collar"),
                 ("lanes", r"g_lane\[\d+\]\.u_lane$")),
    "msm_engine": (("BIST controller", r"^u_bist_ctrl$"), ("staging BIST", r"u_staging"),
                   ("links", r"g_link\[\d+\]\.u_link$"), ("filter pipes", r"g_pipe\[\d+\]\.u_pipe$")),
}

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["msm_tile", "msm_engine"])
parser.add_argument("--netlist", help="netlist of the level, instead of its latest database")
parser.add_argument("--spef", help="parasitics of the netlist given with --netlist")
parser.add_argument("--libs", help="typical Liberty of every cell and the bank macro")
parser.add_argument("--work", default="build/power_profile")
parser.add_argument("--window", choices=["solve", "run"], default="solve",
                    help="activity from the first charge beat (solve) or from the first clock edge (run)")
parser.add_argument("--build-limit", type=int, default=1800, help="seconds for the bench build")
parser.add_argument("--time-limit", type=int, default=1800, help="seconds for the workload run")
parser.add_argument("--sta-limit", type=int, default=1800, help="seconds for the power analysis")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

level = args.level
work = pathlib.Path(args.work) / level
work.mkdir(parents=True, exist_ok=True)
started = time.time()
platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def stop(message):
    print(f"FAIL {message}")
    print(f"wall time {time.time() - started:.0f} s")
    print("POWER PROFILE FAIL")
    sys.exit(1)


def run(command, log, limit, shown=None):
    print(shown or " ".join(str(part) for part in command), flush=True)
    begin = time.time()
    try:
        with open(work / log, "w") as handle:
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} stopped at the time limit of {limit} s (see {work / log})")
    except OSError as error:
        stop(f"{command[0]} did not run: {error}")
    text = (work / log).read_text(errors="replace")
    if result.returncode != 0:
        print("\n".join(text.splitlines()[-15:]))
        stop(f"{command[0]} ended with status {result.returncode} (see {work / log})")
    return text, time.time() - begin


# LIBERTY
libraries = args.libs.split() if args.libs else sorted(glob.glob("build/lib/*_TT_*.lib")) + [
    str(platform / "lib/NLDM/fakeram_256x64.lib")]
missing = [lib for lib in libraries if not pathlib.Path(lib).is_file()]
if missing or not any("_TT_" in lib for lib in libraries):
    stop(f"typical Liberty missing: {' '.join(missing) or 'no TT file given'}")


# NETLIST
# The latest database gives the netlist, as for the scan simulation: the final netlist when it
# exists, else the last database from scan stitching on. A database older than the level's
# synthesis belongs to an earlier build and is passed over.
def latest_database():
    build = pathlib.Path(f"build/{level}")
    synthesis = build / "1_synth.v"
    born = synthesis.stat().st_mtime if synthesis.exists() else 0
    final = build / "6_final.v"
    if final.exists() and final.stat().st_mtime >= born:
        spef = build / "6_final_slow.spef"
        return final, None, spef if spef.exists() else None
    stitched = [path for path in sorted(build.glob("*.odb")) if path.name >= "3_2" and path.stat().st_mtime >= born]
    if not stitched:
        stop(f"{level} has no netlist: no {final} and no database from 3_2_scan.odb on newer than {synthesis}")
    return None, stitched[-1], None


if args.netlist:
    netlist, database, parasitics = pathlib.Path(args.netlist), None, pathlib.Path(args.spef) if args.spef else None
else:
    netlist, database, parasitics = latest_database()

# A placed database gets wire parasitics estimated from placement, with the platform's layer RC.
if database:
    netlist = work / f"{level}.v"
    parasitics = work / f"{level}_placement.spef"
    written = work / "netlist.stamp"
    origin = f"{database} {database.stat().st_mtime}"
    if not parasitics.exists() or not written.exists() or written.read_text() != origin:
        written.unlink(missing_ok=True)
        script = work / "write_netlist.tcl"
        script.write_text("\n".join([f"read_liberty {lib}" for lib in libraries] + [
            f"read_db {database}",
            "set physical {}",
            "foreach lib [[ord::get_db] getLibs] {",
            "  foreach master [$lib getMasters] {",
            "    if {![llength [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] "
            "{POWER|GROUND}]]} {",
            "      lappend physical [$master getName]",
            "    }",
            "  }",
            "}",
            f"write_verilog -remove_cells $physical {netlist}",
            f"source {platform}/setRC.tcl",
            f"estimate_parasitics -placement -spef_file {parasitics}", ""]))
        run(["openroad", "-exit", "-no_splash", script], "write_netlist.log", 900,
            f"write_verilog and placement parasitics from {database}")
        written.write_text(origin)
if not netlist.is_file():
    stop(f"no {level} netlist at {netlist}")
if parasitics and not parasitics.is_file():
    stop(f"no parasitics at {parasitics}")
source_text = (f"{database} (written out as {netlist})" if database else str(netlist))
print(f"netlist: {source_text}")


def token(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def plain(name):
    return name.strip().lstrip("\\")


def parse(path):
    text = path.read_text()
    found = re.search(rf"\bmodule\s+{level}\s*\((.*?)\bendmodule", text, re.S)
    if not found:
        stop(f"{path} holds no module {level}")
    ports, instances, aliases = {}, {}, []
    for statement in found.group(1).split(";")[1:]:
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            if high is None:
                ports[token(name)] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
        elif statement.startswith("assign"):
            left, right = statement[6:].split("=", 1)
            aliases.append((token(left), token(right)))
        elif statement and not statement.startswith(("wire", "endmodule", "//")):
            cell = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$", statement, re.S)
            if not cell:
                stop(f"{path}: unread statement {statement[:80]}")
            master, name, pin_text = cell.groups()
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pin_text):
                if value.startswith("{"):
                    bits = [token(bit) for bit in value[1:-1].split(",")][::-1]
                    pins.update({f"{pin}[{index}]": bit for index, bit in enumerate(bits)})
                elif value:
                    pins[pin] = token(value)
            instances[token(name)] = (master, pins)
    return ports, instances, aliases


ports, instances, aliases = parse(netlist)
masters = {master for master, _ in instances.values()}
print(f"netlist: {len(instances)} instances of {len(masters)} masters")


# CELL MODELS
# Every sequential primitive becomes an always block with a nonblocking update, so that each
# flop triggered in a time step samples its data before any of them is updated, whatever buffers
# its clock passes. The clock gate is written out: its latch holds ENA or SE while CLK is low,
# and GCLK is CLK and the latch.
SEQUENTIAL = {
    "altos_dff": ("q, v, clk, d, xcr", "always @(posedge clk) state <= d;"),
    "altos_latch": ("q, v, clk, d", "always @(clk or d) if (clk) state <= d;"),
    "altos_dff_sr_0": ("q, v, clk, d, s, r, xcr",
                       "always @(posedge clk or posedge s or posedge r) state <= r ? 1'b0 : s ? 1'b1 : d;"),
}
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
\toutput GCLK;
\tinput ENA, SE, CLK;
\treg enable;
\talways @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
\tassign GCLK = CLK & enable;
endmodule
"""


def behaviour(match):
    primitive, connections = match.group(1), [net.strip() for net in match.group(2).split(",")]
    if primitive not in SEQUENTIAL:
        stop(f"no cycle model for primitive {primitive}")
    nets = dict(zip((name.strip() for name in SEQUENTIAL[primitive][0].split(",")), connections))
    body = re.sub(rf"\b({'|'.join(nets)})\b", lambda name: nets[name.group(1)], SEQUENTIAL[primitive][1])
    return f"\treg state;\n\t{body}\n\tassign {connections[0]} = state;\n"


def write_models(path):
    folder = platform / "verilog/stdcell"
    library = []
    for group in MODEL_GROUPS:
        sources = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(sources) != 1:
            stop(f"not one RVT model file of group {group} in {folder}")
        text = sources[0].read_text()
        text = re.sub(r"^module (ICG\w+) \(.*?^endmodule\n", lambda gate: CLOCK_GATE.format(name=gate.group(1)),
                      text, flags=re.S | re.M)
        text = re.sub(r"\t// Timing\n.*?(?=^endmodule)", "", text, flags=re.S | re.M)
        text = re.sub(r"^`ifdef _udp_def_\w+\n`else\n`define \w+\nprimitive .*?^endprimitive\n`endif\n", "", text,
                      flags=re.S | re.M)
        text = re.sub(r"^\treg notifier;\n", "", text, flags=re.M)
        text = re.sub(r"^\taltos_\w+_err \(.*?\);\n", "", text, flags=re.M)
        text = re.sub(r"^\t(altos_\w+) \((.*?)\);\n", behaviour, text, flags=re.M)
        text = re.sub(r"\bdelayed_", "", text)
        if "altos_" in text:
            stop(f"a primitive of {sources[0]} is left without a cycle model")
        for threshold in THRESHOLDS:
            library.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
    path.write_text("\n".join(library))
    return "\n".join(library)


model_text = write_models(work / "asap7_cells.v")

# Output pins of every cell, the bank macro and the tile.
outputs = {}
for module, body in re.findall(r"^module (\w+) \(.*?\);(.*?)^endmodule", model_text, re.S | re.M):
    outputs[module] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body, re.M))
outputs["fakeram_256x64"] = {"rd_out"}
tile_header = pathlib.Path("rtl/msm_tile.sv").read_text()
outputs["msm_tile"] = set(re.findall(r"^\s*output\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", tile_header, re.M))
unmodelled = sorted(masters - set(outputs))
if unmodelled:
    stop(f"no model for {len(unmodelled)} masters of {netlist}: {' '.join(unmodelled[:8])}")


def is_output(master, pin):
    return pin.split("[")[0] in outputs[master]


# CONNECTIVITY
# Assignments join nets, so every net is named by one representative.
representative = {}


def find(net):
    while representative.get(net, net) != net:
        net = representative[net]
    return net


for left, right in aliases:
    representative[find(left)] = find(right)

drivers = {}
loads = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if re.match(r"^\d+'[bh]", net):
            continue
        net = find(net)
        if is_output(master, pin):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

flops = [name for name, (master, _) in instances.items() if FLOP.match(master)]
gates = [name for name, (master, _) in instances.items() if GATE.match(master)]
if level == "msm_engine":
    tiles = sorted(name for name, (master, _) in instances.items() if master == "msm_tile")
    if len(tiles) != 4:
        stop(f"{netlist} holds {len(tiles)} tile instances, not 4")

# CLOCK NETWORK
# Cells between a clock port and the clock pins of registers, gates and macros. A gate belongs
# to the functional clock that reaches it (test_clk reaches every gate through the muxes).
clock_cells = set()
domain = {}
for port in CLOCK_PORTS:
    pending = [find(port)] if port in ports else []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if FLOP.match(master) or master in MACROS:
                continue
            if GATE.match(master):
                if pin != "CLK":
                    continue
                if port != "test_clk":
                    domain.setdefault(name, port)
            else:
                clock_cells.add(name)
            pending += [find(net) for out, net in pins.items() if is_output(master, out)]


def clock_gate_of(name):
    net = find(instances[name][1].get("CLK", ""))
    for _ in range(64):
        driver = drivers.get(net)
        if not driver:
            return None
        if GATE.match(instances[driver[0]][0]):
            return driver[0]
        if driver[0] not in clock_cells:
            return None
        net = find(instances[driver[0]][1].get("A", ""))
    return None


gate_of = {name: clock_gate_of(name) for name in flops}
registers_of = {gate: [] for gate in gates}
for name, gate in gate_of.items():
    if gate:
        registers_of[gate].append(name)
gated_macros = [name for name, (master, _) in instances.items() if master in MACROS and clock_gate_of(name)]


# UNITS
# A unit is an instance path of UNIT_DEPTH levels, where a generate scope (g_lane[0]) and the
# instance inside it count as one level. Synthesis names registers, gates and macros by their
# RTL path. Other cells take the unit of their hierarchical output net, else the unit of the
# nearest named cell that they feed.
def unit_of_path(path):
    levels, current = [], ""
    for part in path.split(".")[:-1]:
        current = f"{current}.{part}" if current else part
        if not part.startswith("g_"):
            levels.append(current)
            current = ""
    if current:
        levels.append(current)
    return ".".join(levels[:UNIT_DEPTH]) or "(top)"


unit = {}
for name, (master, pins) in instances.items():
    shown = plain(name)
    if shown.startswith("spare_"):
        unit[name] = "(spares)"
    elif name in clock_cells:
        unit[name] = "(clock tree)"
    elif master == "msm_tile":
        unit[name] = shown
    elif GATE.match(master) and registers_of[name]:
        paths = sorted(unit_of_path(plain(register)) for register in registers_of[name])
        unit[name] = max(set(paths), key=paths.count)
    elif FLOP.match(master) or GATE.match(master) or master in MACROS or "." in shown:
        unit[name] = unit_of_path(shown)
    else:
        named = [plain(net) for out, net in pins.items() if is_output(master, out) and "." in plain(net)]
        if named:
            unit[name] = unit_of_path(named[0])


def spread(seeds):
    frontier = list(seeds)
    while frontier:
        following = []
        for name in frontier:
            master, pins = instances[name]
            for pin, net in pins.items():
                if is_output(master, pin):
                    continue
                driver = drivers.get(find(net))
                if driver and driver[0] not in unit:
                    unit[driver[0]] = unit[name]
                    following.append(driver[0])
        frontier = following


spread(sorted(name for name in unit if instances[name][0] != "msm_tile"))
for port, direction in sorted(ports.items()):
    driver = drivers.get(find(port))
    if direction == "output" and driver and driver[0] not in unit:
        unit[driver[0]] = "(ports)"
        spread([driver[0]])
for name in instances:
    unit.setdefault(name, "(unassigned)")

# PROBE
# Bound into the level's module, so that it reads the netlist's own nets. At each clock edge it
# sees the registers before the edge updates them, and counts for each unit the cycles in which
# none of its registers changed, and for each gate the cycles with its enable low and the edges
# of its gated clock. Registers are sampled at core_clk edges, and gates at the edges of their
# own clock. The window opens at a falling edge and runs to the end of the run.
PROBE = """`timescale 1ns/1ps
module msm_power_window (
  input logic   clk,
  input longint first_taken
);
  logic active = 1'b0;
  real  opened = 0.0;

  always @(negedge clk) begin
    if (!active && {start}) begin
      active <= 1'b1;
      opened = $realtime;
      $dumpfile("{saif}");
      $dumpvars;
    end
  end

  final begin
    $display("POWER WINDOW %0.3f %0.3f", opened, $realtime);
  end
endmodule

module msm_power_probe (
  input logic                 core_clk,
  input logic                 fab_clk,
  input logic [{registers}-1:0] registers,
  input logic [{gates}-1:0]     gate_enable,
  input logic [{gates}-1:0]     gate_test,
  input logic [{gates}-1:0]     gate_clock
);
  localparam int REGISTERS = {registers};
  localparam int UNITS = {units};
  localparam int GATES = {gates};
  localparam int CORE_GATES = {core_gates};
  localparam int FIRST [UNITS] = '{{{first}}};      // first register of each unit
  localparam int COUNT [UNITS] = '{{{count}}};      // registers of each unit
  localparam int UNGATED [UNITS] = '{{{ungated}}};  // its ungated registers, which come first

  logic [REGISTERS-1:0] last;
  longint core_cycles = 0;
  longint fab_cycles = 0;
  longint idle [UNITS];
  longint ungated_idle [UNITS];
  longint enable_low [GATES];
  longint gated_edges [GATES];

  // UNITS
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int LOW = FIRST[u];
    initial idle[u] = 0;
    initial ungated_idle[u] = 0;
    always @(posedge core_clk) begin
      if (msm_tb.u_power_window.active && registers[LOW+COUNT[u]-1:LOW] == last[LOW+COUNT[u]-1:LOW])
        idle[u] <= idle[u] + 1;
    end
    if (UNGATED[u] > 0) begin : g_ungated
      always @(posedge core_clk) begin
        if (msm_tb.u_power_window.active && registers[LOW+UNGATED[u]-1:LOW] == last[LOW+UNGATED[u]-1:LOW])
          ungated_idle[u] <= ungated_idle[u] + 1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (msm_tb.u_power_window.active)
      core_cycles <= core_cycles + 1;
    last <= registers;
  end

  always @(posedge fab_clk) begin
    if (msm_tb.u_power_window.active)
      fab_cycles <= fab_cycles + 1;
  end

  // CLOCK GATES
  for (genvar g = 0; g < GATES; g++) begin : g_gate
    wire sample_clock = (g < CORE_GATES) ? core_clk : fab_clk;
    initial enable_low[g] = 0;
    initial gated_edges[g] = 0;
    always @(posedge sample_clock) begin
      if (msm_tb.u_power_window.active && !(gate_enable[g] | gate_test[g]))
        enable_low[g] <= enable_low[g] + 1;
    end
    always @(posedge gate_clock[g]) begin
      if (msm_tb.u_power_window.active)
        gated_edges[g] <= gated_edges[g] + 1;
    end
  end

  final begin
    $display("POWER PROBE cycles %0d %0d", core_cycles, fab_cycles);
    for (int u = 0; u < UNITS; u++)
      $display("POWER UNIT %0d %0d %0d", u, idle[u], ungated_idle[u]);
    for (int g = 0; g < GATES; g++)
      $display("POWER GATE %0d %0d %0d", g, enable_low[g], gated_edges[g]);
  end
endmodule

bind msm_tb msm_power_window u_power_window (
  .clk        (core_clk),
  .first_taken(in_first_taken)
);

bind {level} msm_power_probe u_power_probe (
  .core_clk   (core_clk),
  .fab_clk    ({fab_clock}),
  .registers  ({{
    {register_nets}
  }}),
  .gate_enable({{
    {enable_nets}
  }}),
  .gate_test  ({{
    {test_nets}
  }}),
  .gate_clock ({{
    {clock_nets}
  }})
);
"""

order = []
spans = {}
for name in sorted(flops, key=lambda flop: (unit[flop], gate_of[flop] is not None, flop)):
    output = instances[name][1].get("QN") or instances[name][1].get("Q")
    if not output or re.match(r"^\d+'", output):
        continue
    first, count, ungated = spans.get(unit[name], (len(order), 0, 0))
    spans[unit[name]] = (first, count + 1, ungated + (gate_of[name] is None))
    order.append((name, output))
unit_names = sorted(spans)
unobserved = len(flops) - len(order)
core_gates = sorted(gate for gate in gates if domain.get(gate) == "core_clk" and instances[gate][1].get("GCLK"))
fab_gates = sorted(gate for gate in gates if domain.get(gate) == "fab_clk" and instances[gate][1].get("GCLK"))
probed_gates = core_gates + fab_gates
unclocked = sorted(set(gates) - set(probed_gates))
if unclocked:
    stop(f"{len(unclocked)} clock gates have no functional clock or no gated clock, {plain(unclocked[0])} first")
if not order or not probed_gates:
    stop(f"{netlist} has {len(order)} registers and {len(probed_gates)} clock gates to probe")


def nets(values):
    return ",\n    ".join(reversed(values))


(work / "power_probe.sv").write_text(PROBE.format(
    start="first_taken >= 0" if args.window == "solve" else "1'b1", saif=work / "activity.saif",
    level="msm_tile_gates" if level == "msm_tile" else level,
    registers=len(order), units=len(unit_names), gates=len(probed_gates), core_gates=len(core_gates),
    first=", ".join(str(spans[name][0]) for name in unit_names),
    count=", ".join(str(spans[name][1]) for name in unit_names),
    ungated=", ".join(str(spans[name][2]) for name in unit_names),
    fab_clock="fab_clk" if "fab_clk" in ports else "1'b0", register_nets=nets([output for _, output in order]),
    enable_nets=nets([instances[gate][1].get("ENA", "1'b0") for gate in probed_gates]),
    test_nets=nets([instances[gate][1].get("SE", "1'b0") for gate in probed_gates]),
    clock_nets=nets([instances[gate][1]["GCLK"] for gate in probed_gates])))

# BENCH SOURCES
# At the tile level only the dumped tile runs as the netlist, under a name of its own in a copy
# of the top's RTL, and the other three tiles stay RTL. Four netlist tiles with tracing took
# g++ beyond half an hour, and the dumped tile's activity is the same either way.
rtl = sorted(pathlib.Path("rtl").glob("*.sv"))
top_rtl = [path for path in rtl if path.name not in SHARED_RTL + TILE_RTL]
tile_rtl = [pathlib.Path("rtl", name) for name in TILE_RTL]
sources = [work / "trace.vlt", work / "asap7_cells.v", pathlib.Path("tb/fakeram_256x64.v")]
sources += [pathlib.Path("rtl", name) for name in SHARED_RTL] + tile_rtl
if level == "msm_tile":
    renamed, count = re.subn(r"^module msm_tile\s*\(", "module msm_tile_gates (", netlist.read_text(), count=1,
                             flags=re.M)
    (work / "msm_tile_gates.v").write_text(renamed)
    engine, swapped = re.subn(rf"^(\s*)msm_tile {TILE_INSTANCE} \(", rf"\1msm_tile_gates {TILE_INSTANCE} (",
                              pathlib.Path("rtl/msm_engine.sv").read_text(), flags=re.M)
    if count != 1 or swapped != 1:
        stop(f"could not put the netlist in place of {TILE_INSTANCE} ({count} modules, {swapped} instances)")
    (work / "msm_engine.sv").write_text(engine)
    sources += [path for path in top_rtl if path.name != "msm_engine.sv"] + [work / "msm_engine.sv",
                                                                             work / "msm_tile_gates.v"]
else:
    sources.append(netlist)
sources += [pathlib.Path(name) for name in BENCH] + [work / "power_probe.sv"]

# Only the level's own cells are traced: the tile instance of the sign-off bench, or the top
# without its tiles. A file whose tracing is off takes every instance below its modules with it,
# so the files on the way down to the level stay on.
scope = f"msm_tb.dut.{TILE_INSTANCE}" if level == "msm_tile" else "msm_tb.dut"
trace = ["`verilator_config", 'tracing_off -scope "*"', f'tracing_on -scope "{scope}"',
         f'tracing_on -scope "{scope}.*"', f'tracing_off -scope "{scope}.u_power_probe*"']
on_path = (pathlib.Path("tb/msm_tb.sv"), work / "msm_engine.sv")
trace += [f'tracing_off -file "{path}"' for path in sources if path.suffix == ".sv" and path not in on_path]
if level == "msm_engine":
    trace += [f'tracing_off -scope "{scope}.{tile}*"' for tile in tiles]
(work / "trace.vlt").write_text("\n".join(trace) + "\n")

# BUILD
# The trace declarations are cold code in very long functions, so they are split and built
# without optimisation. Synthesis names most cells with a leading underscore, which Verilator
# leaves out of a trace unless told.
optimise = "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
           "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "32", "--output-split-cfuncs", "1000",
           "--output-split-ctrace", "1000", "-j", str(args.threads), "--threads", "1", "-MAKEFLAGS", optimise, "-Itb",
           "-Irtl", "--Mdir", work / "obj", "--top-module", "msm_tb", "-o", "bench"] + sources
# A bench built from the same sources and command is used again.
digest = hashlib.sha256(" ".join(map(str, command)).encode())
for path in sources:
    digest.update(path.read_bytes())
stamp = work / "bench.stamp"
if (work / "obj/bench").exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
    build_seconds = 0.0
    print("bench: built before from the same sources")
else:
    stamp.unlink(missing_ok=True)
    _, build_seconds = run(command, "build.log", args.build_limit, f"verilator: bench with the {level} netlist")
    stamp.write_text(digest.hexdigest())
    print(f"bench built in {build_seconds:.0f} s")

# WORKLOAD
(work / "activity.saif").unlink(missing_ok=True)
log, run_seconds = run([work / "obj/bench", "+test=workload", "+verilator+rand+reset+0", "+verilator+seed+1",
                        f"+period_ns={CORE_PERIOD_NS}"], "workload.log", args.time_limit,
                       f"bench +test=workload on the {level} netlist")
print(f"workload ran in {run_seconds:.0f} s")
verdict = [line for line in log.splitlines() if line.startswith(("BENCH PASS", "BENCH FAIL", "FIGURE"))]
print("\n".join(f"  {line}" for line in verdict))
if "BENCH PASS" not in verdict:
    stop(f"the bench did not pass on {netlist} (see {work / 'workload.log'})")

window = re.search(r"^POWER WINDOW ([\d.]+) ([\d.]+)$", log, re.M)
cycles = re.search(r"^POWER PROBE cycles (\d+) (\d+)$", log, re.M)
idle_lines = re.findall(r"^POWER UNIT (\d+) (\d+) (\d+)$", log, re.M)
gate_lines = re.findall(r"^POWER GATE (\d+) (\d+) (\d+)$", log, re.M)
if not window or not cycles or len(idle_lines) != len(unit_names) or len(gate_lines) != len(probed_gates):
    stop(f"the probe's counts are missing from {work / 'workload.log'}")
opened, closed = float(window.group(1)), float(window.group(2))
cycles, fab_cycles = int(cycles.group(1)), int(cycles.group(2))
if cycles == 0:
    stop("the activity window holds no clock cycle")
idle = {unit_names[int(index)]: (int(all_idle), int(ungated_idle)) for index, all_idle, ungated_idle in idle_lines}
enable = {}
for index, low, edges in gate_lines:
    gate = probed_gates[int(index)]
    enable[gate] = (int(low) / (cycles if gate in core_gates else fab_cycles), int(low), int(edges))
wrong_edges = [gate for gate, (_, low, edges) in enable.items()
               if edges != (cycles if gate in core_gates else fab_cycles) - low]
if wrong_edges:
    _, low, edges = enable[wrong_edges[0]]
    stop(f"{len(wrong_edges)} clock gates pass a number of edges other than their cycles with the enable high "
         f"({plain(wrong_edges[0])}: {edges} edges, {low} cycles low)")

# ACTIVITY WINDOW
# The SAIF writer counts its duration from time zero, though the dump opens with the window, so
# the duration and every low time are taken back to the window.
saif = work / "activity.saif"
if not saif.is_file():
    stop(f"no activity written to {saif}")
start_ps = round(opened * 1000)
text = saif.read_text()
duration = re.search(r"^\(DURATION (\d+)\)$", text, re.M)
if not duration or re.search(r"^\(TIMESCALE 1ps\)$", text, re.M) is None:
    stop(f"{saif} has no duration in ps")
length_ps = int(duration.group(1)) - start_ps
text = text.replace(duration.group(0), f"(DURATION {length_ps})", 1)
text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\)", lambda m: f"(T0 {length_ps - int(m.group(2))}) (T1 {m.group(2)})", text)
(work / "window.saif").write_text(text)
scope_saif = "msm_tb/dut" + (f"/{TILE_INSTANCE}" if level == "msm_tile" else "")

# Register output toggles, for the busiest registers of each unit.
toggles = {}
for block in re.finditer(r"\(INSTANCE (\S+)\n\s+\(NET\n(.*?)\n\s+\)\n", text, re.S):
    found = re.search(r"\(QN? \(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)", block.group(2))
    if found:
        toggles[block.group(1)] = int(found.group(1))
clock_toggles = re.search(r"^\s+\(core_clk \(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)", text, re.M)
if not clock_toggles or abs(int(clock_toggles.group(1)) - 2 * cycles) > 2:
    stop(f"core_clk toggles {clock_toggles.group(1) if clock_toggles else 'missing'} times in {saif}, "
         f"not twice the {cycles} cycles of the window")

# POWER
# Two passes of sta: the banks with their Liberty, then every other cell with the banks as black
# boxes (scripts/power_profile.tcl says why).
boxed = work / f"{level}_boxed.v"
boxed.write_text(re.sub(r"^(\s*)fakeram_256x64(\s)", r"\1fakeram_256x64_box\2", netlist.read_text(), flags=re.M))
for output in ("macros.json", "groups.json", "instances.json", "clock_pins.json"):
    (work / output).unlink(missing_ok=True)
print("sta: power at the typical corner", flush=True)
begin = time.time()
passes = {}
tree = [name for name in clock_cells if instances[name][0].startswith("BUF")]
for name, source in (("macros", netlist), ("cells", boxed)):
    environment = dict(os.environ, PROFILE_PASS=name, PROFILE_LEVEL=level, PROFILE_NETLIST=str(source),
                       PROFILE_CLOCK_SLEW="" if tree else str(CLOCK_SLEW_PS),
                       PROFILE_LIBS=" ".join(libraries), PROFILE_SDC=f"constraints/{level}_func.sdc",
                       PROFILE_SPEF=str(parasitics or ""), PROFILE_SAIF=str(work / "window.saif"),
                       PROFILE_SCOPE=scope_saif, PROFILE_DIR=str(work))
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", "scripts/power_profile.tcl"], env=environment,
                                capture_output=True, text=True, timeout=args.sta_limit)
    except subprocess.TimeoutExpired:
        stop(f"sta stopped at the time limit of {args.sta_limit} s in its {name} pass")
    passes[name] = result.stdout + result.stderr
    (work / f"sta_{name}.log").write_text(passes[name])
    if result.returncode != 0:
        print("\n".join(passes[name].splitlines()[-15:]))
        stop(f"sta ended with status {result.returncode} in its {name} pass (see {work / f'sta_{name}.log'})")
sta_seconds = time.time() - begin


def read_powers(path):
    if not path.is_file():
        stop(f"sta wrote no {path}")
    rows = re.findall(r'"name": "(.*?)",\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*'
                      r'"total": (\S+?)\s*\}', path.read_text())
    return {name.replace("\\", ""): tuple(float(value) * 1e3 for value in values) for name, *values in rows}


groups = {}
group_text = (work / "groups.json").read_text() if (work / "groups.json").exists() else ""
for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
    found = re.search(rf'"{group}": {{\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*'
                      r'"total": (\S+?)\s*\}', group_text)
    if not found:
        stop(f"no {group} row in {work / 'groups.json'}")
    groups[group] = [float(value) * 1e3 for value in found.groups()]
macro_power = read_powers(work / "macros.json")
macro_count = sum(1 for master, _ in instances.values() if master == "fakeram_256x64")
if len(macro_power) != macro_count:
    stop(f"sta gave the power of {len(macro_power)} of {macro_count} banks")
for index in range(4):
    banks = sum(values[index] for values in macro_power.values())
    groups["Macro"][index] += banks
    groups["Total"][index] += banks
cell_power = read_powers(work / "instances.json")
cell_power.update(macro_power)
clock_pin = read_powers(work / "clock_pins.json")
coverage = re.search(r"^coverage (\d+) (\d+)$", passes["cells"], re.M)
annotated = re.search(r"^Annotated (\d+) pin activities\.$", passes["cells"], re.M)
if not coverage or not annotated:
    stop(f"no activity coverage in {work / 'sta_cells.log'}")
from_activity, cell_pins = int(coverage.group(1)), int(coverage.group(2))
if cell_pins == 0 or from_activity < PIN_COVERAGE * cell_pins:
    stop(f"the activity reaches {from_activity} of {cell_pins} cell pins, under {PIN_COVERAGE:.0%}")
# sta caps a pin's activity at one transition per slew, which a slow net can fall under.
run_density = {}
for block in re.finditer(r"\(INSTANCE (\S+)\n\s+\(NET\n(.*?)\n\s+\)\n", text, re.S):
    for pin, count in re.findall(r"\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)",
                                 block.group(2)):
        run_density[f"{block.group(1)}/{pin.replace(chr(92), '')}"] = int(count) / (length_ps * 1e-12)
capped = []
for line in (work / "activity.txt").read_text().splitlines():
    pin, density = line.rsplit(" ", 1)
    wanted = run_density.get(pin)
    if wanted and float(density) < 0.98 * wanted:
        capped.append((float(density) / wanted, pin))
unpowered = [name for name, (master, _) in instances.items() if plain(name) not in cell_power and master != "msm_tile"]
if unpowered:
    stop(f"sta gave no power for {len(unpowered)} cells, {plain(unpowered[0])} first")
if abs(sum(values[3] for values in cell_power.values()) - groups["Total"][3]) > 0.01 * groups["Total"][3]:
    stop("the cells' powers do not add up to the design's")

# UNIT TABLE
table = {}
for name, (master, _) in instances.items():
    if master == "msm_tile":
        continue
    row = table.setdefault(unit[name], dict(power=0.0, clock_pin=0.0, ungated_pin=0.0, flop=0.0, gate=0.0, macro=0.0,
                                            cells=0, flops=0, gated=0, gates=0, low_share=0.0, gate_registers=0))
    power = cell_power.get(plain(name), (0.0, 0.0, 0.0, 0.0))[3]
    row["power"] += power
    row["cells"] += 1
    if FLOP.match(master):
        row["flops"] += 1
        row["gated"] += gate_of[name] is not None
        row["flop"] += power
        row["clock_pin"] += clock_pin.get(plain(name), (0.0,))[0]
        if gate_of[name] is None:
            row["ungated_pin"] += clock_pin.get(plain(name), (0.0,))[0]
    elif GATE.match(master):
        row["gate"] += power
        if name in enable:
            row["gates"] += 1
            row["gate_registers"] += len(registers_of[name])
            row["low_share"] += enable[name][0] * len(registers_of[name])
    elif master in MACROS:
        row["macro"] += power
for name, row in table.items():
    all_idle, ungated_idle = idle.get(name, (None, None))
    row["idle"] = all_idle / cycles if all_idle is not None else None
    row["ungated_idle"] = ungated_idle / cycles if row["flops"] > row["gated"] and ungated_idle is not None else None
    row["stopped"] = row["low_share"] / row["gate_registers"] if row["gate_registers"] else None
    row["gain"] = row["ungated_pin"] * row["ungated_idle"] if row["ungated_idle"] is not None else 0.0


def share(value):
    return "-" if value is None else f"{100 * value:.1f}%"


with open(work / "units.tsv", "w") as handle:
    handle.write("unit\tpower_mw\tflop_mw\tclock_pin_mw\tgate_mw\tmacro_mw\tcells\tflops\tgated\tungated\t"
                 "idle\tungated_idle\tgates\tgated_clock_stopped\tgain_mw\n")
    for name, row in sorted(table.items(), key=lambda item: -item[1]["power"]):
        handle.write(f"{name}\t{row['power']:.4f}\t{row['flop']:.4f}\t{row['clock_pin']:.4f}\t{row['gate']:.4f}\t"
                     f"{row['macro']:.4f}\t{row['cells']}\t{row['flops']}\t{row['gated']}\t"
                     f"{row['flops'] - row['gated']}\t{share(row['idle'])}\t{share(row['ungated_idle'])}\t"
                     f"{row['gates']}\t{share(row['stopped'])}\t{row['gain']:.4f}\n")
with open(work / "gates.tsv", "w") as handle:
    handle.write("gate\tunit\tregisters\tenable_low\tgated_edges\tpower_mw\n")
    for gate in sorted(enable, key=lambda gate: (unit[gate], plain(gate))):
        low, _, edges = enable[gate]
        handle.write(f"{plain(gate)}\t{unit[gate]}\t{len(registers_of[gate])}\t{share(low)}\t{edges}\t"
                     f"{cell_power.get(plain(gate), (0.0,) * 4)[3]:.4f}\n")

# PROFILE
placed = "6_final" not in str(netlist)
report = [f"Power profile of {level}", "",
          f"Netlist: {source_text}, {len(instances)} instances, {len(flops)} flops, {len(gates)} clock gates.",
          "Parasitics: " + (f"{parasitics}, estimated from placement with the platform's layer RC." if database
                            else f"{parasitics}, extracted." if parasitics else "none, pin capacitance only."),
          "Activity: bench +test=workload, with "
          + (f"the netlist in place of the RTL of dut.{TILE_INSTANCE} (the other tiles stay RTL), dumped from "
             f"dut.{TILE_INSTANCE}" if level == "msm_tile" else "the netlist in place of the top's RTL and the tiles "
                                                                "as RTL, dumped from dut without the tiles")
          + f", from {'the first charge beat' if args.window == 'solve' else 'the first falling clock edge'} at "
          f"{opened:.1f} ns to the end of the run at {closed:.1f} ns ({cycles} core cycles"
          + (f", {fab_cycles} fab_clk cycles" if fab_gates else "") + "). "
          f"{from_activity} of {cell_pins} cell pins take their activity from the run, a clock or a constant.",
          f"Power: sta at the typical corner with the {CORE_PERIOD_NS} ns core clock of constraints/{level}_func.sdc. "
          "The banks' power comes from a pass of their own, and every other cell's from a pass with the banks as "
          "black boxes, since sta carries no activity forward from a macro's outputs."
          + (" The tiles are black boxes and are left out." if level == "msm_engine" else ""), ""]
if placed:
    report.append("Every figure is an estimate: the netlist is not routed and its parasitics are not extracted.")
if capped:
    ratio, pin = min(capped)
    report.append(f"sta caps the activity of {len(capped)} pins below the run's, because of their slew "
                  f"({pin} at {100 * ratio:.0f}% of it), so their power is low.")
if not tree:
    report.append(f"The netlist has no clock tree: the clock group holds only the clock gates and muxes, the "
                  f"tree's buffers and wires are missing, and every clock pin is given a slew of {CLOCK_SLEW_PS} ps.")
if gated_macros:
    report.append(f"Note: {len(gated_macros)} macros sit on a gated clock ({plain(gated_macros[0])} first).")
report += ["", "Power by group (mW)", "",
           f"{'group':16s}{'internal':>10s}{'switching':>11s}{'leakage':>10s}{'total':>10s}{'share':>8s}"]
names = {"Clock": "clock network", "Sequential": "flops", "Combinational": "combinational", "Macro": "macros",
         "Total": "total"}
for group in ("Clock", "Sequential", "Combinational", "Macro", "Total"):
    internal, switching, leakage, total = groups[group]
    report.append(f"{names[group]:16s}{internal:10.3f}{switching:11.3f}{leakage:10.3f}{total:10.3f}"
                  f"{100 * total / groups['Total'][3]:7.1f}%")
flop_total = sum(row["flop"] for row in table.values())
pin_total = sum(row["clock_pin"] for row in table.values())
report += ["", f"The flops draw {flop_total:.3f} mW, of which {pin_total:.3f} mW is the internal power of their "
           "clock pins.", "", f"Units by power (top {TOP_UNITS} of {len(table)}; all in units.tsv)", "",
           f"{'unit':34s}{'mW':>8s}{'clk pin':>9s}{'flops':>7s}{'gated':>7s}{'idle':>8s}{'ungated idle':>14s}"
           f"{'stopped':>9s}"]
for name, row in sorted(table.items(), key=lambda item: -item[1]["power"])[:TOP_UNITS]:
    report.append(f"{name:34s}{row['power']:8.3f}{row['clock_pin']:9.3f}{row['flops']:7d}"
                  f"{share(row['gated'] / row['flops']) if row['flops'] else '-':>7s}{share(row['idle']):>8s}"
                  f"{share(row['ungated_idle']):>14s}{share(row['stopped']):>9s}")
report += ["", "Idle is the share of core cycles in which no register of the unit changes, ungated idle the same for "
           "its ungated registers, and stopped the share of its gated registers' cycles with the gate's enable low. "
           "Registers are sampled at core_clk edges, those on fab_clk too.", "",
           "Clock gates by unit (each gate in gates.tsv)", "",
           f"{'unit':34s}{'gates':>6s}{'registers':>10s}{'enable low':>11s}{'lowest':>8s}{'highest':>8s}"]
by_unit = {}
for gate, (low, _, _) in enable.items():
    by_unit.setdefault(unit[gate], []).append(low)
for name in sorted(by_unit, key=lambda name: -table[name]["gate_registers"]):
    values = by_unit[name]
    report.append(f"{name:34s}{len(values):6d}{table[name]['gate_registers']:10d}{share(table[name]['stopped']):>11s}"
                  f"{share(min(values)):>8s}{share(max(values)):>8s}")


# The SAIF writer counts a rise at the opening of the dump for every bit that is high then, so
# each register bit is allowed one toggle before it counts.
def busiest(name):
    counts = {}
    for flop in flops:
        if unit[flop] == name:
            signal = re.sub(r"(\[\d+\])?_reg$", "", plain(flop)[len(name) + 1:] if name[0] != "(" else plain(flop))
            counts[signal] = counts.get(signal, 0) + max(0, toggles.get(plain(flop), 0) - 1)
    total = sum(counts.values())
    leaders = sorted(counts.items(), key=lambda item: -item[1])[:2]
    return ", ".join(f"{signal} {100 * count / total:.0f}%" for signal, count in leaders if count) if total else "-"


report += ["", "Candidates for gating in the RTL", "",
           f"{'candidate':16s}{'unit':34s}{'logic mW':>9s}{'flops':>7s}{'gated':>7s}{'idle':>8s}"
           f"{'ungated idle':>14s}{'gain mW':>9s}  busiest"]
for label, pattern in CANDIDATES[level]:
    for name in sorted(name for name in table if re.search(pattern, name)):
        row = table[name]
        report.append(f"{label:16s}{name:34s}{row['power'] - row['macro']:9.3f}{row['flops']:7d}{row['gated']:7d}"
                      f"{share(row['idle']):>8s}{share(row['ungated_idle']):>14s}{row['gain']:9.3f}  {busiest(name)}")
report += ["", "Logic is the unit's power without its banks. Gain is the clock-pin power of the unit's ungated "
           "registers times their idle share, the most that one gate on them could save before its own power. "
           "Busiest gives the registers with the largest share of the unit's register toggles.",
           "", f"Units by gain (top {TOP_UNITS})", "",
           f"{'unit':34s}{'gain mW':>9s}{'ungated':>9s}{'ungated idle':>14s}  busiest"]
for name, row in sorted(table.items(), key=lambda item: -item[1]["gain"])[:TOP_UNITS]:
    if row["gain"] > 0:
        report.append(f"{name:34s}{row['gain']:9.3f}{row['flops'] - row['gated']:9d}{share(row['ungated_idle']):>14s}"
                      f"  {busiest(name)}")
report += ["", f"Run times: bench build {build_seconds:.0f} s, workload {run_seconds:.0f} s, sta {sta_seconds:.0f} s."]
if unobserved:
    report.append(f"{unobserved} flops have no connected output and are left out of the idle counts.")
(work / "profile.txt").write_text("\n".join(report) + "\n")
print("\n".join(report))
print(f"profile: {work / 'profile.txt'}")
print(f"wall time {time.time() - started:.0f} s")
print("POWER PROFILE DONE")
