source flow/load.tcl
load_design $::env(BUILD_DIR)/2_3_pins.odb

# WELL TAPS
# Rows are cut around every macro by its keep-out, and each row end gets an end cap.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLY GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
source flow/pdn_$::env(DESIGN).tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies
check_macros

write_db $::env(BUILD_DIR)/2_4_pdn.odb
