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
msm_tile.UTILISATION := 56
msm_tile.ASPECT := 1.5
msm_tile.CORE_MARGIN_X := 1.08
msm_tile.CORE_MARGIN_ROWS := 4
msm_tile.BANK_CHANNEL := 20
msm_tile.MACRO_HALO := 1.0
msm_tile.PIN_LAYERS := M4 M6
msm_tile.PIN_STEP := 0.24
msm_tile.MAX_LAYER := M6

# SCAN
msm_tile.SCAN_CHAINS := 10
msm_tile.SCAN_MAX_LENGTH := 600

# PLACEMENT
msm_tile.PLACE_DENSITY := 0.70
msm_tile.CELL_PAD := 1
msm_tile.MAX_UTILISATION := 85

# GLOBAL ROUTE
# The last electrical repair on the global route keeps this margin (percent) below the slew and
# capacitance limits, for the difference between its estimate and extraction.
msm_tile.SLEW_MARGIN := 20
