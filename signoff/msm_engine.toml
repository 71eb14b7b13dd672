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
