# TEST CLOCK
# The shift clock reaches the tile on its core clock pin.
create_clock -name test_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# MODE
# Shift holds every scan flop's SE pin at 1, on the pin itself. The timer passes no clock edge
# through a clock gate whose test enable is held at 1, so a case on scan_en would leave every
# register behind a gate without a clock. The gates' test enables therefore stay free.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
  -filter "lib_pin_name == SE"]
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}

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

# TEST PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]
set tile_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
