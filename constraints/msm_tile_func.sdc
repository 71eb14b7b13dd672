# CORE CLOCK
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Scan stays idle in functional operation. The BIST-active register is left free, so that
# both sides of every collar mux and its select are timed at speed.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank macros have only a typical view, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
# Each output drives a net of the top into the spine: the longest, extracted in the top's run
# r08, carries 45.5 fF with the station's pin (u_tile0/rd0_data[48]), so every output is loaded
# with 45 fF and its port buffer is sized for that net. An input's edge is set by the top,
# which holds it within the cells' 320 ps limit at the tile's pin (the tile's views carry
# that limit on every input).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 45 [all_outputs]

# STATION PORTS
# Every port is a register at the pin, and each side of the boundary owns 45% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set tile_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_in* [get_name $port]]} {
    lappend tile_inputs $port
  }
}
set_input_delay {*}$outside -max 400 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

# SCAN INPUTS
# Scan data is taken only in shift. At the top the scan inputs come from the south pins behind
# the port's own 355 ps and reached the tiles 643 ps after their clock (run r14), so the tile
# takes 700 ps of the period for them and keeps the rest for its way to each chain's first flop.
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
