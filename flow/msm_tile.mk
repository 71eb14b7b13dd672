# THREADS
# Every stage runs at a fixed thread count, so that a run repeats exactly.
msm_tile.NUM_THREADS := 8

# SYNTHESIS
msm_tile.RTL := $(addprefix $(RTL_DIR)/,msm_pkg.sv msm_bank.sv msm_bist_engine.sv msm_line_walk.sv msm_lane.sv \
  msm_tile_access.sv msm_tile_conv.sv msm_tile_stream.sv msm_tile.sv)
msm_tile.BLACKBOXES :=
msm_tile.CLOCK_PERIOD := 888.9

# FLOORPLAN
msm_tile.FLOW_SDC := constraints/msm_tile_func.sdc
# The outline is a fixed box. It was derived from the gated scan netlist with its spare cells at
# the starting utilisation of 56% (UTILISATION, which the floorplan check reads): 3,716 um2 of
# cells, about 30 um2 of spares and 4,213 um2 of banks over a core of 14,227 um2, 543 rows
# high. The die is three rows high for every two wide, with 1.08 um (four rows) between core
# and die: 14,757.7 um2, against 15,205.5 um2 in release 1.0.
msm_tile.UTILISATION := 56
msm_tile.DIE_AREA := 0 0 99.198 148.77
msm_tile.CORE_AREA := 1.08 1.08 98.118 147.69
msm_tile.BANK_CHANNEL := 20
msm_tile.MACRO_HALO := 1.0
msm_tile.PIN_LAYERS := M4 M6
msm_tile.PIN_STEP := 0.24
msm_tile.MAX_LAYER := M6

# SCAN
msm_tile.SCAN_CHAINS := 10
msm_tile.SCAN_MAX_LENGTH := 600

# PLACEMENT
# Each output drives up to 45 fF of the top's net into the spine (the constraints' load).
msm_tile.OUTPUT_BUFFER := BUFx4f_ASAP7_75t_L
msm_tile.PLACE_DENSITY := 0.70
msm_tile.CELL_PAD := 1
msm_tile.MAX_UTILISATION := 85

# CLOCK TREE
msm_tile.CLUSTER_DIAMETER := 20
# Clock gates are sinks of the tree, with no tree below them (flow/cts.tcl).
msm_tile.GATE_SINKS := 1
# A branch buffer further than this (um) from the centre of its loads is moved there (flow/cts.tcl).
msm_tile.CLOCK_BUFFER_SHIFT := 10

# GLOBAL ROUTE
# The last electrical repair on the global route keeps this margin (percent) below the slew and
# capacitance limits, for the difference between its estimate and extraction.
msm_tile.SLEW_MARGIN := 30
# Wires longer than this (um) behind one driver are buffered in that repair (flow/global_route.tcl).
# At 60 um, 871 buffers went into 617 nets and cost the BIST compare paths 23 ps of setup.
msm_tile.MAX_WIRE_LENGTH := 80
# Every net is routed again after the repairs (flow/global_route.tcl).
msm_tile.FULL_ROUTE := always
