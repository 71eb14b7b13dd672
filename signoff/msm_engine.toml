include = "signoff/msm_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/msm_engine/1_synth.v"
odb = "build/msm_engine/6_final.odb"
gds = "build/msm_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msm_engine_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/msm_engine_bist.sdc"]

# The chip's bumps feed the top: VDD and VSS each on a 50 um grid of 16 um pads, offset by
# half a pitch. Each point is the middle of an M9 strap of the pad's own net under the pad, as
# flow/bump_sources.py finds them.
[power.sources]
VDD = [["M9", 27.007, 25.0], ["M9", 17.803, 25.0], ["M9", 125.807, 25.0], ["M9", 226.783, 25.0], ["M9", 217.692, 25.0], ["M9", 27.007, 75.0], ["M9", 17.803, 75.0], ["M9", 125.807, 75.0], ["M9", 226.783, 75.0], ["M9", 217.692, 75.0], ["M9", 27.007, 125.0], ["M9", 17.803, 125.0], ["M9", 125.807, 125.0], ["M9", 226.783, 125.0], ["M9", 217.692, 125.0], ["M9", 27.007, 175.0], ["M9", 17.803, 175.0], ["M9", 125.807, 175.0], ["M9", 226.783, 175.0], ["M9", 217.692, 175.0], ["M9", 27.007, 225.0], ["M9", 17.803, 225.0], ["M9", 125.807, 225.0], ["M9", 226.783, 225.0], ["M9", 217.692, 225.0], ["M9", 27.007, 275.0], ["M9", 17.803, 275.0], ["M9", 125.807, 275.0], ["M9", 226.783, 275.0], ["M9", 217.692, 275.0]]
VSS = [["M9", 42.904, 50.0], ["M9", 103.407, 50.0], ["M9", 143.407, 50.0], ["M9", 203.983, 50.0], ["M9", 194.383, 50.0], ["M9", 42.904, 100.0], ["M9", 103.407, 100.0], ["M9", 143.407, 100.0], ["M9", 203.983, 100.0], ["M9", 194.383, 100.0], ["M9", 42.904, 150.0], ["M9", 103.407, 150.0], ["M9", 143.407, 150.0], ["M9", 203.983, 150.0], ["M9", 194.383, 150.0], ["M9", 42.904, 200.0], ["M9", 103.407, 200.0], ["M9", 143.407, 200.0], ["M9", 203.983, 200.0], ["M9", 194.383, 200.0], ["M9", 42.904, 250.0], ["M9", 103.407, 250.0], ["M9", 143.407, 250.0], ["M9", 203.983, 250.0], ["M9", 194.383, 250.0], ["M9", 42.904, 300.0], ["M9", 103.407, 300.0], ["M9", 143.407, 300.0], ["M9", 203.983, 300.0], ["M9", 194.383, 300.0]]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "msm_tile"
lef = "build/msm_tile/abstract/msm_tile.lef"
gds = "build/msm_tile/6_final.gds"
lib = { slow = "build/msm_tile/abstract/msm_tile_slow.lib", fast = "build/msm_tile/abstract/msm_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["fab_rst_n"]
reason = "the fabric reset is asynchronous to the core clock"

[[coverage.exclude]]
module = "msm_sequencer"
text = ["2'd1: entry_acc = 1'b1;"]
reason = "the program ROM has no pass entry with accumulate mode 1, only modes 0, 2 and 3"

[[coverage.exclude]]
module = "msm_bist_engine"
text = ["default: state <= IDLE;"]
reason = "the state register is only loaded with the five named states, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "msm_filter_pipe"
text = ["end else if (take_q) begin"]
reason = "in a row prolongation the tile streams one word every second cycle, so no word arrives in the cycle after the first result of an event"
