# THREADS
# Every stage runs at a fixed thread count, so that a run repeats exactly.
msm_engine.NUM_THREADS := 14

# SYNTHESIS
# The tile is a hardened block: its RTL gives the ports of a black box.
msm_engine.RTL := $(RTL_DIR)/msm_pkg.sv $(filter-out $(RTL_DIR)/msm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
msm_engine.BLACKBOXES := msm_tile
msm_engine.CLOCK_PERIOD := 888.9

# FLOORPLAN
msm_engine.FLOW_SDC := constraints/msm_engine_func.sdc
# The outline is a fixed box with 1.08 um between core and die. The spine's rows were first
# sized to hold the same share of the top's logic as in release 1.0 (45 um of rows for the gated
# netlist's 5,635 um2 of logic, a 51 um spine). The first global route of run r15 on it was still
# removing overflow after 26 extra iterations (40 minutes), and a probe stopped after three showed
# 1,440 overflowing edges on M3, M5 and M7, nearly all in a band at y = 180 to 200 um, where the
# north tiles' read-data pins enter the spine beside the upper staging bank. The spine therefore keeps release
# 1.0's 56 um, 50 um of rows and two 3 um channels, which routed there. The die is two tiles
# (99.198 x 148.77 um) and the spine wide and two tiles and their 4 um channel tall, with release
# 1.0's margins to the die edge: 260.55 x 310.23 um (80,830 um2, against 82,896 um2).
msm_engine.DIE_AREA := 0 0 260.55 310.23
msm_engine.CORE_AREA := 1.08 1.08 259.47 309.15
msm_engine.SPINE_WIDTH := 56
msm_engine.TILE_GAP := 4
# The keep-out round each tile is a routing channel of 3 um, free of cells, along its pin edge.
# The nets that a pair of tiles shares run up and down there into the pins: with 1 um, the
# global router's first pass put most of its overflow over the tiles' pin edges, where only M7
# is free (run r05). The staging banks get the same keep-out.
msm_engine.MACRO_HALO := 3.0
msm_engine.PIN_LAYERS := M3 M5 M7
msm_engine.SPINE_PIN_MARGIN := 0.5
msm_engine.MAX_LAYER := M7
msm_engine.BANK_COLUMN_WIDTH := 56
msm_engine.MACRO_LEFS := build/msm_tile/abstract/msm_tile.lef
msm_engine.MACRO_SLOW_LIBS := build/msm_tile/abstract/msm_tile_slow.lib
msm_engine.MACRO_FAST_LIBS := build/msm_tile/abstract/msm_tile_fast.lib
msm_engine.MACRO_VIEWS := $(msm_engine.MACRO_LEFS) $(msm_engine.MACRO_SLOW_LIBS) $(msm_engine.MACRO_FAST_LIBS)

# SCAN
msm_engine.SCAN_CHAINS := 16
msm_engine.SCAN_MAX_LENGTH := 600
msm_engine.SCAN_SYNC_FIRST_STAGE := \.meta_reg

# PLACEMENT
msm_engine.PLACE_DENSITY := 0.60
msm_engine.CELL_PAD := 1
# The resizer counts the tiles as placed area, so the top's cap stands near full.
msm_engine.MAX_UTILISATION := 98

# GLOBAL ROUTE
# The last electrical repair on the global route keeps this margin (percent) below the slew
# and capacitance limits. With 20%, run r07 missed the slew limit on 78 pins of long nets
# between the tiles' pins and the spine's registers (up to 0.46 ns against 0.32 at SS), where
# sign-off read about 45% above the global route estimate: 35% brings 0.22 ns here to
# about 0.32 there.
msm_engine.SLEW_MARGIN := 35
# Layer RC of the global route's estimate (layer, ohm/um, fF/um), fitted by make rc-fit to run
# r11's routed top and its extraction. The top's wires run in fuller bundles than the tile's,
# and M7, which carries its long nets, has 0.208 fF/um extracted against the platform's 0.147,
# which the estimate used, since the tile's fit stops at M6. Setup at global route was -11.6 ps
# and -88.2 ps extracted on the routed top.
msm_engine.ROUTED_LAYER_RC := M2 0.0317 0.2044 M3 0.0316 0.1708 M4 0.0182 0.1959 \
  M5 0.0188 0.1935 M6 0.0110 0.1795 M7 0.0121 0.2081
# Electrical repair on placement estimates before the first route (flow/global_route.tcl): the
# clock tree's gate copies left 602 nets over the slew or capacitance limits at the first
# repair on the route of run r18.
msm_engine.PRE_ROUTE_REPAIR := 1
# Share of each layer's tracks held back from the global router (flow/config.mk for the tile).
# On run r18's clock tree database, the first route with the tile's shares began with 2,728
# overflowed edges (M3 1,580, M5 756, M7 334), nearly all at x = 130 to 160 um, y = 180 to 200 um,
# where the staging banks' read data run north to the logic that takes it. The router needed
# 33 extra iterations (15 minutes) and left 156 nets on detours of up to 4.5 times their span,
# such as the tiles' BIST fail address (153 um of span, 697 um of guides); setup at global route
# then read -1.2 ns. With M3 0.25, M4 and M6 0.2, M5 and M7 0.15 the first route took 3 extra
# iterations with no detour, but the hold buffers' route overflowed and the full route after it
# took 36 extra iterations and left setup at -1.08 ns. With the shares below, the first route took
# 2 extra iterations (704,732 um against 818,233 um, no detour, -48.7 ps before any repair) and
# the stage ended at -6.4 ps (run r19, runs/excerpts/top_grt_probe_r19.txt).
msm_engine.LAYER_ADJUSTMENTS := M2 0.5 M3 0.15 M4 0.15 M5 0.1 M6 0.15 M7 0.1

# CLOCK TREE
# Leaf clusters of 20 um left a leaf wire round a staging bank at 68.8 ps of slew at SS, and
# four of its pins at 64.6 ps against 60 at TT (run r08).
msm_engine.CLUSTER_DIAMETER := 15
# A branch buffer further than this (um) from the centre of its loads is moved there (flow/cts.tcl).
# In run r10 the 22-load clkbuf_6_63_0 sat 19 um from its loads, and the link receive registers
# behind it were clocked 55.8 ps after the reference register at FF.
msm_engine.CLOCK_BUFFER_SHIFT := 10
# The registers that capture from the chip links are clocked one level of the tree early
# (flow/cts.tcl), which cuts their hold need at the port budget's reference.
msm_engine.TAP_PORTS := link_*_rx_* link_*_tx_credit
# Their taps are SLVT BUFx4f: on r16's placement the receive registers came 19 ps before the
# mean at SS through it, against 9 ps through the primary BUFx2.
msm_engine.RECEIVE_TAP_CELL := BUFx4f_ASAP7_75t_SL
# The top's tree is twice as deep as the tile's, and balancing its leaves to 12 ps took 997
# delay buffers on a trial placement, so its leaves are held to 20 ps (the port skew limit is
# 44.4 ps).
msm_engine.BALANCE_TOLERANCE := 20
# Clock gates are sinks of the tree, with no tree below them (flow/cts.tcl). Only the gates of
# receive registers are hung one level early, each on the net above the nearest ungated leaf
# that has at most GATE_NET_LOADS loads.
msm_engine.GATE_SINKS := 1
# The tiles' clock pins are fed from the root, each delayed until the tile's registers come
# within this many ps before the registers' mean at SS (flow/cts.tcl).
msm_engine.TILE_BALANCE := 10
msm_engine.GATE_NET_LOADS := 32
# Leaf drivers of port registers are moved until those registers lie within this many ps of
# the mean at SS, 6 ps inside the port skew limit (flow/cts.tcl).
msm_engine.PORT_BALANCE := 38
# Input ports get their hold repair at global route only (see flow/cts.tcl).
msm_engine.PORT_HOLD_STAGE := grt

# SHIFT HOLD
# The crossings between the core and fabric trees are timed under the test clock in the test
# modes, so the clock tree stage repairs hold once more under the flow's shift constraints.
msm_engine.SHIFT_SDC := constraints/msm_engine_shift_flow.sdc
msm_engine.CTS_EXTRA := flow/shift_hold.tcl constraints/msm_engine_shift_flow.sdc constraints/msm_engine_shift.sdc

# ECO
# The threshold swaps leave the clock network alone, so that the core tree keeps the balance
# with the fabric tree's delay chain that the clock tree stage set.
msm_engine.ECO_KEEP_CLOCK := 1
# After the swaps, the top's ECO repairs timing with resized and added cells, placed and routed
# again where they changed (flow/eco_repair.tcl and flow/eco_route.tcl, runs r19 and r20).
msm_engine.ECO_EXTRA := flow/eco_repair_extract.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_swap.tcl
# The repair lifts in the functional constraints the endpoints that sign-off's shift constraints
# find lower in hold (those below 10 ps in shift are listed), and sizes up the driver of any
# register clock pin over 70 ps at SS (about 55 ps at TT, against sign-off's 60 ps there).
msm_engine.ECO_SHIFT_SDC := constraints/msm_engine_shift.sdc
msm_engine.ECO_SHIFT_HOLD_LIST := 10
msm_engine.ECO_CLOCK_SLEW := 70
# Every pin is held to the cells' 320 ps less 10% at SS, with drivers sized up where the
# electrical repair leaves a net over it.
msm_engine.ECO_SLEW_LIMIT := 288
# Each further round repairs, on extracted parasitics, what the routes of the round before
# cost; the rounds end early once one finds nothing to change.
msm_engine.ECO_REPAIR_PASSES := 3
msm_engine.ECO_ELECTRICAL := repair
# Flat timing with the hand-off's constraints found one miss that the top's sign-off, with the
# tiles as blocks, does not see: scan_in[30] into the first flop of a scan chain of u_tile1,
# 0.1 ps short at SS in func and bist (run r22). The wire buffer on it goes from RVT to LVT,
# which a trial in flat timing put at +19.9 ps there, with 170.8 ps of hold left at FF.
msm_engine.ECO_SWAPS := wire13278 BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L
