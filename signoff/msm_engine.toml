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
