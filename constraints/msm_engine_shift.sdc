# TEST CLOCK
# Both clock muxes pass the test clock, so every flop shifts on it.
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# MODE
set_case_analysis 1 [get_ports test_mode] ;# test clock through both muxes
# Shift holds at 1 the SE pin of every scan flop, the tiles' flops included where the tiles are
# read flat, and the scan_en pin of a tile only where the tile is read as a block. The timer
# passes no clock edge through a clock gate whose test enable is held at 1, so a case on
# scan_en, or on a tile's scan_en pin read flat, whose net reaches the test enables of that
# tile's clock gates, would leave every register behind a gate without a clock. The gates'
# test enables therefore stay free.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] \
  -filter "lib_pin_name == SE"]
foreach tile [get_cells -quiet -hierarchical -filter "ref_name == msm_tile"] {
  if {![get_property $tile is_hierarchical]} {
    lappend scan_enables {*}[get_pins -of_objects $tile -filter "lib_pin_name == scan_en"]
  }
}
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging banks have only a typical view, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# TEST PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
