source flow/stage.tcl
source flow/incremental.tcl
load_design $::env(BUILD_DIR)/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
routed_layer_rc
estimate_parasitics -placement
read_constraints

# ROUTING LAYERS
# M1 is left to the cell pins. M2 carries the rails' neighbours and most pin access, so it
# keeps half its tracks in reserve.
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ELECTRICAL REPAIR BEFORE THE FIRST ROUTE
# The clock tree stage adds cells (gate copies, balance and hold buffers) and runs no electrical
# repair after them. At the top, the first repair on the global route then buffered 602 nets
# (1,418 buffers, mostly the enable nets of the gate copies), and the incremental route of
# those buffers left 60 nets on detours round the spine's crowded middle (run r18). A level
# with PRE_ROUTE_REPAIR=1 repairs on placement estimates here, so that those buffers are
# routed by the full route below with every other net.
if {[info exists ::env(PRE_ROUTE_REPAIR)] && $::env(PRE_ROUTE_REPAIR)} {
  repair_design -slew_margin 20 -cap_margin 20
  legalise
  estimate_parasitics -placement
}

# GLOBAL ROUTE
# The router stops with an error while any edge overflows, and the congestion report is
# kept for the stage that follows.
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt
report_detours route

# REPAIR ON ROUTED PARASITICS
# Extracted slews came out up to 13% above the global route estimate on long data nets into
# the tile's port registers, so electrical repair keeps a margin of 20%.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalise
# An incremental route cannot rip up the routes around it, so it may leave a few overflowed
# edges. It is allowed to here, and the full route at the end of the stage must clear them.
# Each incremental route's overflow is read from the router's table (flow/incremental.tcl). A
# net that the incremental router took far round a crowded region counts as an overflow too
# (run r12: 770 um of route on a 110 um net, setup -1,036 ps), so that the full route below
# routes it again.
set overflowed {}
proc note_overflow {label} {
  set overflow [lindex [incremental_route $label] 0]
  if {$overflow > 0 || [report_detours $label] > 0} {
    lappend ::overflowed $label
  }
}
# The repairs between the incremental routes below are judged on the routes that they see: in
# run r18 the top's setup repair ran on 60 detoured nets at -1,243.6 ps and the next one on
# 128 at -1,637.1 ps, each for over half an hour, and the full route at the end of the stage
# was never reached. An incremental route that leaves an overflowed edge or a detour is
# therefore followed at once by a full route of every net. The tile's routes have had neither
# (run r18), so its stage takes the same path as before.
set rerouted {}
proc settle {label} {
  note_overflow $label
  if {[lsearch -exact $::overflowed $label] < 0} {
    return 0
  }
  puts "global route: routing every net again after the $label route"
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt
  report_detours ${label}_full
  set ::overflowed [lsearch -all -inline -not -exact $::overflowed $label]
  lappend ::rerouted $label
  return 1
}
settle first

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILISATION)
# Resized port buffers can leave a long input net just over the slew limit, so the
# electrical repair runs once more on the repaired netlist, with the level's margin
# (SLEW_MARGIN, in percent). At the top, sign-off read slews up to 45% above this estimate on
# long nets between the tiles' pins and the spine's registers (run r07: 0.46 ns at SS against
# 0.32, with 20% here). A margin of 40% in both repairs made the timing repair between them
# run for over 40 minutes, so the wider margin is kept to this last repair, which buffers
# long wires and so shortens their paths.
# A level may also cap the length of a wire that one driver drives (MAX_WIRE_LENGTH, in um):
# in run r09c the tile's nets of 50 to 120 um behind x1 drivers (read data into the port
# registers, multiplexer selects of seven loads) came out at 0.26 to 0.34 ns at SS after
# extraction against the limit of 0.32, and one of them (run r09b) 64% above its estimate here
# where it ran bundled on M6, more than a margin on the estimate covers.
set wire_limit {}
if {[info exists ::env(MAX_WIRE_LENGTH)] && $::env(MAX_WIRE_LENGTH) ne ""} {
  set wire_limit [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN) {*}$wire_limit
global_route -start_incremental
legalise
settle design

# SETUP AFTER THE WIRE BUFFERS
# The buffers of that repair lengthen some paths that the timing repair above had just met: in
# run r10's first attempt the tile's 871 wire buffers left setup at -23.1 ps on the BIST compare
# paths, which nothing repaired before the ECO. Setup is therefore repaired once more.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILISATION)
global_route -start_incremental
legalise
set setup_rerouted [settle setup]

# FULL ROUTE
# Run r09's top left two overflowed edges (M3 and M5) after the 542 buffers of the first
# electrical repair, and the stage stopped there (GRT-0116). A full route of the repaired
# netlist cleared them in seven extra iterations, and the stage stops if any overflow remains
# after it. It comes before the final hold repair: in run r09c it came after, rerouted the short
# hold paths shorter and left hold at FF at 3.1 ps on the tile. A level with FULL_ROUTE=always
# is routed again in full here in every run (the tile, whose run r10 was built so); any other
# level is routed again right after an incremental route that left an overflowed edge or a
# detour (settle above). Until run r12 the stage read a missing congestion report as no
# overflow, though the router writes none with congestion allowed. The top's full route moved
# long nets between layers in the probe of run r10 and took setup from +0.2 ps to -76.5 ps (a
# tile's scan output into its port, on views whose output arcs were 47 to 61 ps slow), so when
# the full route followed the setup repair, setup is repaired once more on the new routes.
set always [expr {[info exists ::env(FULL_ROUTE)] && $::env(FULL_ROUTE) eq "always"}]
if {$always} {
  puts "global route: routing every net again (FULL_ROUTE always, routed again before: [join $rerouted {, }])"
  global_route -congestion_iterations 50 -verbose -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt
  report_detours full
} elseif {$setup_rerouted} {
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILISATION)
  global_route -start_incremental
  legalise
  note_overflow full_setup
}

# FINAL HOLD REPAIR
# Hold is repaired after the last repair that moves or resizes cells: in run r08 the last
# electrical repair ran after the hold repair and shortened a scan path at the top to -4.8 ps
# at FF. Both corners are repaired under the functional constraints with the scan enable free;
# a level with shift constraints for the flow (SHIFT_SDC) gets one more hold repair under them
# in a session of its own (flow/shift_hold.tcl), which only adds delay.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -max_utilization $::env(MAX_UTILISATION)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
legalise
# Should the hold buffers' incremental route leave an overflowed edge, or the one after the
# setup repair above, every net is routed again and setup and hold repaired once more on those
# routes; an overflow after that stops the stage.
set hold_report $::env(BUILD_DIR)/5_1_congestion_timing.rpt
note_overflow hold
if {[llength $overflowed] > 0} {
  puts "global route: overflow left by [join $overflowed {, }], routing every net again"
  global_route -congestion_iterations 50 -verbose -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILISATION)
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -max_utilization $::env(MAX_UTILISATION)
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  legalise
  global_route -end_incremental -verbose -congestion_report_file $hold_report
  report_detours hold_again
}

# SECOND HOLD PASS
# The legaliser makes room for the hold buffers by moving their neighbours, up to 22 um at the
# top in run r11, and the rerouted nets shorten some hold paths again: there the repair ended at
# +15 ps and the stage's report read -6.8 ps at FF on a link input, which sign-off read at
# -6.4 ps (and -13.7 ps under the test clock). Hold is therefore judged again on the new routes
# and repaired once more where it stands under half the margin; an overflow of that route
# stops the stage.
estimate_parasitics -global_routing
set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
set hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "global route: hold after the hold buffers' route %.1f ps slow, %.1f ps fast" $hold_slow $hold_fast]
if {min($hold_slow, $hold_fast) < $::env(HOLD_MARGIN) / 2.0} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -max_utilization $::env(MAX_UTILISATION)
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  legalise
  global_route -end_incremental -verbose -congestion_report_file $hold_report
}

report_detours final

# ANTENNAS
# The kit has no diode cell, so a violation is repaired by layer jumpers alone. The technology
# LEF carries no antenna rules, and the check is expected to find nothing.
set antenna_report $::env(BUILD_DIR)/5_1_antennas.rpt
if {[check_antennas -report_file $antenna_report] > 0} {
  repair_antennas -jumper_only -iterations 3
  if {[check_antennas -report_file $antenna_report] > 0} {
    error "antenna violations remain (see $antenna_report)"
  }
}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage 5_1_grt
report_clock_latencies core_clk
check_supplies
check_macros

write_db $::env(BUILD_DIR)/5_1_grt.odb
