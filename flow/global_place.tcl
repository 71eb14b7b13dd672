source flow/load.tcl
load_design $::env(BUILD_DIR)/2_4_pdn.odb
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
# Scan inputs are still open here, so the chains are stitched by location afterwards.
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

write_db $::env(BUILD_DIR)/3_1_global.odb
