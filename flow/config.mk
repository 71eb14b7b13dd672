# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM
LIB_CACHE := build/lib

# The first threshold voltage gives the flops and the clock buffers.
VT_FLAVOURS := L R SL
PRIMARY_VT := L

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
RAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBERTY BY CORNER
lib_names = $(foreach vt,$(VT_FLAVOURS),\
  asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS := $(addprefix $(LIB_CACHE)/,$(call lib_names,SS))
FAST_LIBS := $(addprefix $(LIB_CACHE)/,$(call lib_names,FF))
# Sign-off also times a typical corner, which the flow itself doesn't use.
TYPICAL_LIBS := $(addprefix $(LIB_CACHE)/,$(call lib_names,TT))
DFF_LIB := $(LIB_CACHE)/asap7sc7p5t_SEQ_$(PRIMARY_VT)VT_SS_nldm_220123.lib

# SYNTHESIS CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an asynchronous reset.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
TIEHI_CELL := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
TIELO_CELL := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
BUFFER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y
ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_VT)

# CLOCK GATES
# The gate's clock pin costs about 0.6 of a flop's clock-pin energy in every cycle (TT, 20 ps
# slew) and its area is 0.262 um2, about two hold multiplexers. From four registers a group
# saves area, and saves clock power whenever it is idle in more than about one cycle in six.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_$(PRIMARY_VT) ENA:CLK:GCLK
CLOCK_GATE_MIN_FLOPS := 4
ABC_LOAD_FF := 3.898

# PLACEMENT CELLS
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_VT)

# CLOCK TREE AND TIMING REPAIR
# Hold is repaired with margin because a tile's hold reads a few picoseconds worse in flat
# timing than alone (ps).
HOLD_MARGIN := 15
# Registers behind one clock gate are split by place into clusters of at most this many, each
# with a copy of the gate, as many as a leaf buffer of the tree drives (flow/cts.tcl).
GATE_CLUSTER_SIZE := 10
# A leaf of the tree whose registers lie further than this (ps, SS) before the mean gets a delay
# buffer (flow/cts.tcl). One BUFx2 stage adds about 20 ps.
BALANCE_TOLERANCE := 12

# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router.
LAYER_ADJUSTMENTS := M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25
