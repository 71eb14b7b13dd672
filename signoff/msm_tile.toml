include = "signoff/msm_tile.limits.toml"
design = "designs/msm_tile.json"
patience = 3

[files]
synth = "build/msm_tile/1_synth.v"
odb = "build/msm_tile/6_final.odb"
gds = "build/msm_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msm_tile_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/msm_tile_bist.sdc"]

# The tile's own port budgets: 45% of the core period on each side; each output drives up to
# 45 fF of the top's net.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 45

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 45

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"

[[coverage.exclude]]
module = "msm_bist_engine"
text = ["default: state <= IDLE;"]
reason = "the state register is only loaded with the five named states, so codes 5 to 7 never occur"
