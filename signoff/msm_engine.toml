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
# half a pitch. Each point is the middle of an M9 strap of the pad's own net under the pad.
# Generated: the table below is written by flow/bump_sources.py (make
# build/msm_engine/bump_sources.toml) from the top's power grid, and pasted here.
[power.sources]
VDD = [["M9", 26.65, 25.0], ["M9", 17.625, 25.0], ["M9", 81.05, 25.0], ["M9", 69.05, 25.0], ["M9", 129.05, 25.0], ["M9", 117.425, 25.0], ["M9", 177.05, 25.0], ["M9", 228.502, 25.0], ["M9", 218.902, 25.0], ["M9", 26.65, 75.0], ["M9", 17.625, 75.0], ["M9", 81.05, 75.0], ["M9", 69.05, 75.0], ["M9", 129.05, 75.0], ["M9", 117.425, 75.0], ["M9", 177.05, 75.0], ["M9", 228.502, 75.0], ["M9", 218.902, 75.0], ["M9", 26.65, 125.0], ["M9", 17.625, 125.0], ["M9", 81.05, 125.0], ["M9", 69.05, 125.0], ["M9", 129.05, 125.0], ["M9", 117.425, 125.0], ["M9", 177.05, 125.0], ["M9", 228.502, 125.0], ["M9", 218.902, 125.0], ["M9", 26.65, 175.0], ["M9", 17.625, 175.0], ["M9", 81.05, 175.0], ["M9", 69.05, 175.0], ["M9", 129.05, 175.0], ["M9", 117.425, 175.0], ["M9", 177.05, 175.0], ["M9", 228.502, 175.0], ["M9", 218.902, 175.0], ["M9", 26.65, 225.0], ["M9", 17.625, 225.0], ["M9", 81.05, 225.0], ["M9", 69.05, 225.0], ["M9", 129.05, 225.0], ["M9", 117.425, 225.0], ["M9", 177.05, 225.0], ["M9", 228.502, 225.0], ["M9", 218.902, 225.0], ["M9", 26.65, 275.0], ["M9", 17.625, 275.0], ["M9", 81.05, 275.0], ["M9", 69.05, 275.0], ["M9", 129.05, 275.0], ["M9", 117.425, 275.0], ["M9", 177.05, 275.0], ["M9", 228.502, 275.0], ["M9", 218.902, 275.0]]
VSS = [["M9", 42.725, 50.0], ["M9", 99.05, 50.0], ["M9", 147.05, 50.0], ["M9", 195.05, 50.0], ["M9", 205.702, 50.0], ["M9", 244.102, 50.0], ["M9", 42.725, 100.0], ["M9", 99.05, 100.0], ["M9", 147.05, 100.0], ["M9", 195.05, 100.0], ["M9", 205.702, 100.0], ["M9", 244.102, 100.0], ["M9", 42.725, 150.0], ["M9", 99.05, 150.0], ["M9", 147.05, 150.0], ["M9", 195.05, 150.0], ["M9", 205.702, 150.0], ["M9", 244.102, 150.0], ["M9", 42.725, 200.0], ["M9", 99.05, 200.0], ["M9", 147.05, 200.0], ["M9", 195.05, 200.0], ["M9", 205.702, 200.0], ["M9", 244.102, 200.0], ["M9", 42.725, 250.0], ["M9", 99.05, 250.0], ["M9", 147.05, 250.0], ["M9", 195.05, 250.0], ["M9", 205.702, 250.0], ["M9", 244.102, 250.0], ["M9", 42.725, 300.0], ["M9", 99.05, 300.0], ["M9", 147.05, 300.0], ["M9", 195.05, 300.0], ["M9", 205.702, 300.0], ["M9", 244.102, 300.0]]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "msm_tile"
lef = "build/msm_tile/abstract/msm_tile.lef"
gds = "build/msm_tile/6_final.gds"
lib = { slow = "build/msm_tile/abstract/msm_tile_slow.lib", fast = "build/msm_tile/abstract/msm_tile_fast.lib", typical = "build/msm_tile/abstract/msm_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"

# AHB REQUEST AND ACKNOWLEDGE CROSSING
# Six handshake levels cross between fab_clk and core_clk, each into a two-stage synchroniser
# of the receiving clock. The held words are written only while their handshake is idle and
# are read on the other side only when a synchronised level says that they are stable.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_cdc.req_reg", "u_ahb_cdc.cancel_reg", "u_ahb_cdc.reset_ack_reg", "u_ahb_cdc.ack_reg", "u_ahb_cdc.cancel_ack_reg", "u_ahb_cdc.reset_seen_reg"]
reason = "handshake levels of the AHB crossing; each is held until the other side echoes it"

# A scan chain may end on a held register of the fabric side. Its scan output port carries
# data only in shift, where every register runs on the test clock.
[[crossing]]
scheme = "other"
from = ["u_ahb_cdc.held_*"]
to = ["scan_out*"]
reason = "scan output port, read only in shift mode under the test clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_cdc.held_write_reg", "u_ahb_cdc.held_addr*", "u_ahb_cdc.held_wdata*"]
reason = "the access held on fab_clk is read on core_clk only while the synchronised request is up"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_cdc.held_rdata*", "u_ahb_cdc.held_error_reg"]
reason = "the answer held on core_clk is read on fab_clk only while the synchronised acknowledge is up"

# UNUSED AHB FIELDS
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register map has no writable field in bits 31 to 20, every access is a single word so burst and protection carry nothing, and HTRANS[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]"]
reason = "no register in the map has a field in bits 29 and 28, so they read as zero"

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
