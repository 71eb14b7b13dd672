# CORE CLOCK
create_clock -name core_clk -period 888.9 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 1333.3 [get_ports fab_clk]
set_clock_uncertainty -setup 40 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# MODE
set_case_analysis 0 [get_ports test_mode] ;# functional clocks through both muxes
set_case_analysis 0 [get_ports scan_en] ;# scan shift stays idle
# Each BIST engine owns its banks for the whole run: the staging banks' engine here and, where
# the tiles are read flat, each tile's own. The register has only an inverted output, so QN at 0
# holds bist_active at 1 and selects the collar side of every mux.
set_case_analysis 0 [get_pins -hierarchical *bist_active_reg/QN]

# REGISTER PORT CROSSING
# The AHB handshake crosses between the asynchronous clocks through two-flop synchronisers,
# with address and data held. Each crossing path is bounded to one core period, so the held
# words settle before the synchronised request, and has no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] ;# request, address, data
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] ;# acknowledge, read data
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk] ;# no hold check across the asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk] ;# no hold check across the asynchronous crossing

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

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# grid streams
set inputs [get_ports -filter "direction == input" grid_*]
set outputs [get_ports -filter "direction == output" grid_*]
set_input_delay {*}$core -max 355 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 355 $outputs
set_output_delay {*}$core -min 0 $outputs

# chip links
set inputs [get_ports -filter "direction == input" link_*]
set outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core -max 480 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 480 $outputs
set_output_delay {*}$core -min 0 $outputs

# register port
set inputs [get_ports -filter "direction == input" {ahb_* fab_rst_n}]
set outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 600 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 600 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# reset and test
set inputs [get_ports {core_rst_n test_mode test_clk scan_en scan_in*}]
set_input_delay {*}$core -max 355 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 355 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
