import argparse
import os
import pathlib
import re
import sys

MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("R", "L", "SL")
WORD_BITS = 64
LANE_REGISTERS = ("staged", "pop", "old_valid", "stage", "old_word")

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--tile-netlist", default="")
parser.add_argument("--top-netlist", default="")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


# CELL MODELS
# Verilator runs the platform's RVT models far faster once every sequential primitive is an
# always block with a nonblocking update. Clock buffers then need no flop delay, because every
# flop triggered in a time step samples its data before any of them is updated. The timing
# checks and their delayed copies of the inputs go, so the function reads the pins directly.
SEQUENTIAL = {
    "altos_dff": ("q, v, clk, d, xcr", "always @(posedge clk) state <= d;"),
    "altos_latch": ("q, v, clk, d", "always @(clk or d) if (clk) state <= d;"),
    "altos_dff_sr_0": ("q, v, clk, d, s, r, xcr",
                       "always @(posedge clk or posedge s or posedge r) state <= r ? 1'b0 : s ? 1'b1 : d;"),
}


def behaviour(match):
    primitive, connections = match.group(1), [net.strip() for net in match.group(2).split(",")]
    if primitive not in SEQUENTIAL:
        stop(f"no cycle model for primitive {primitive}")
    nets = dict(zip((name.strip() for name in SEQUENTIAL[primitive][0].split(",")), connections))
    body = re.sub(rf"\b({'|'.join(nets)})\b", lambda name: nets[name.group(1)], SEQUENTIAL[primitive][1])
    return f"\treg state;\n\t{body}\n\tassign {connections[0]} = state;\n"


def write_models(path):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    library = []
    for group in MODEL_GROUPS:
        sources = sorted(platform.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(sources) != 1:
            stop(f"not one RVT model file of group {group} in {platform}")
        text = sources[0].read_text()
        text = re.sub(r"\t// Timing\n.*?(?=^endmodule)", "", text, flags=re.S | re.M)
        text = re.sub(r"^`ifdef _udp_def_\w+\n`else\n`define \w+\nprimitive .*?^endprimitive\n`endif\n", "", text,
                      flags=re.S | re.M)
        text = re.sub(r"^\treg notifier;\n", "", text, flags=re.M)
        text = re.sub(r"^\taltos_\w+_err \(.*?\);\n", "", text, flags=re.M)
        text = re.sub(r"^\t(altos_\w+) \((.*?)\);\n", behaviour, text, flags=re.M)
        text = re.sub(r"\bdelayed_", "", text)
        if "altos_" in text:
            stop(f"a primitive of {sources[0]} is left without a cycle model")
        # A clock gate becomes a latch that updates only while CLK is low, into an AND with CLK.
        # GCLK therefore rises on the clock edge itself, with the enable held from before it, and
        # its flops sample in the same time step as every other flop.
        gates = re.findall(r"^module (ICG\w+) (.*?)^endmodule", text, re.S | re.M)
        odd = [gate for gate, body in gates if not re.search(
            r"\bnot \(int_fwire_clk, CLK\);\s*or \(int_fwire_test, ENA, SE\);\s*reg state;\s*"
            r"always @\(int_fwire_clk or int_fwire_test\) if \(int_fwire_clk\) state <= int_fwire_test;\s*"
            r"assign int_fwire_IQ = state;\s*and \(GCLK, CLK, int_fwire_IQ\);", body)]
        if group == "SEQ" and (not gates or odd):
            stop(f"clock gates in {sources[0]} are not a latch into an AND with CLK: {' '.join(odd) or 'none found'}")
        for threshold in THRESHOLDS:
            library.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
    path.write_text("\n".join(library))
    print(f"cell models: {path} from {platform}")
    return set(re.findall(r"^module (\w+)", path.read_text(), re.M))


# NETLISTS
INSTANCE = re.compile(r"^[ \t]+(\w+)[ \t]+(\\\S+ |\w+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)

modelled = write_models(work / "asap7_cells.v")
netlists = {"msm_tile": args.tile_netlist, "msm_engine": args.top_netlist}
placed = {}
for level, name in netlists.items():
    if not name:
        continue
    path = pathlib.Path(name)
    if not path.is_file():
        stop(f"no {level} netlist at {path}")
    text = path.read_text()
    if not re.search(rf"^module {level}\s*\(", text, re.M):
        stop(f"{path} holds no module {level}")
    placed[level] = INSTANCE.findall(text)
    masters = {master for master, _, _ in placed[level]}
    missing = sorted(masters - modelled - {"msm_tile", "fakeram_256x64"})
    if missing:
        stop(f"no model for {len(missing)} cells of {path}: {' '.join(missing[:8])}")
    gates = sum(master.startswith("ICG") for master, _, _ in placed[level])
    print(f"netlist: {path}, {len(placed[level])} instances, {gates} clock gates")

# LANE REGISTERS
# Register instances keep their RTL names through synthesis, scan insertion and layout (a bit k
# of a vector is named vector[k]_reg, a single bit name_reg), and a flop's D pin carries the RTL
# value, because synthesis maps its logic with the flop pins as fixed boundaries. So the
# register is the complement of QN. Each lane's staging words, old word and their counts are
# tapped at those pins, and a missing bit stops the run rather than leaving a capture unjudged.
probes = work / "lane_registers.sv"
if "msm_tile" not in placed:
    probes.write_text("")
    sys.exit(0)

register_name = re.compile(r"^\\u_conv\.g_lane\[(\d+)\]\.u_lane\.(\w+?)(?:\[(\d+)\])?_reg $")
lanes = {}
for master, name, pins in placed["msm_tile"]:
    found = register_name.match(name)
    if not found or found.group(2) not in LANE_REGISTERS:
        continue
    lane, register, bit = int(found.group(1)), found.group(2), int(found.group(3) or 0)
    # An escaped name ends at white space, which the pin pattern has trimmed.
    connections = {pin: net + " " if net.startswith("\\") and not net.endswith("]") else net
                   for pin, net in PIN.findall(pins)}
    if connections.get("QN"):
        value = f"~{connections['QN']}"
    elif connections.get("Q"):
        value = connections["Q"]
    else:
        stop(f"register {name.strip()} ({master}) has no connected output")
    lanes.setdefault(lane, {}).setdefault(register, {})[bit] = value

if not lanes or sorted(lanes) != list(range(len(lanes))):
    stop(f"lane registers found for lanes {sorted(lanes)} of {args.tile_netlist}")
stage_bits = len(lanes[0].get("stage", {}))
if stage_bits == 0 or stage_bits % WORD_BITS != 0:
    stop(f"lane 0 has {stage_bits} staging register bits, not a whole number of words")
stage_words = stage_bits // WORD_BITS
widths = {"staged": stage_words.bit_length(), "pop": 1, "old_valid": 1, "stage": stage_bits,
          "old_word": WORD_BITS}
lines = []
for lane in sorted(lanes):
    for register, width in widths.items():
        bits = lanes[lane].get(register, {})
        if sorted(bits) != list(range(width)):
            absent = sorted(set(range(width)) - set(bits))
            stop(f"lane {lane} {register} has {len(bits)} of {width} register bits in {args.tile_netlist}"
                 f" (first absent: {absent[:4]})")
    lines += [f"bind msm_tile msm_tb_lane_register_probe #(.STAGE_WORDS({stage_words})) u_lane{lane}_register_probe (",
              "  .clk       (core_clk),"]
    for register, width in widths.items():
        taps = ",\n    ".join(lanes[lane][register][bit] for bit in reversed(range(width)))
        lines += [f"  .{register:9s} ({{", f"    {taps}", "  })" + ("," if register != "old_word" else "")]
    lines += [");", ""]
probes.write_text("\n".join(lines))
print(f"lane registers: {len(lanes)} lanes of {stage_words} staging words and an old word, in {probes}")
