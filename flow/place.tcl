source flow/load.tcl
load_design $::env(BUILD_DIR)/3_2_scan.odb
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# ELECTRICAL REPAIR
# The scan enable is constant in the functional constraints, and repair skips a constant net,
# so it is left free while the design is buffered.
estimate_parasitics -placement
remove_buffers
# Every port is received or driven by a buffer at its pin. A level with OUTPUT_BUFFER drives its
# outputs with that cell, sized for the load that its constraints give each output.
if {[info exists ::env(OUTPUT_BUFFER)] && $::env(OUTPUT_BUFFER) ne ""} {
  buffer_ports -inputs
  buffer_ports -outputs -buffer_cell $::env(OUTPUT_BUFFER)
} else {
  buffer_ports
}

# TILE OUTPUTS
# The resizer does not buffer a net driven by a macro pin, and in run r08 13 read-data nets
# from the tiles' pins reached the station at up to 0.41 ns. A net that runs more than 25 um
# from its tile pin gets a repeater just outside the tile's keep-out, which repair then
# treats like any other driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set repeater BUFx4f_ASAP7_75t_$::env(PRIMARY_VT)
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "msm_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set reach 0
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lassign [[$load getInst] getLocation] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
      }
    }
    if {$reach < 25 * $dbu} {
      continue
    }
    set step [expr {($x < $middle ? 1 : -1) * ($::env(MACRO_HALO) + 1.0)}]
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell $repeater \
      -location [list [expr {double($x) / $dbu + $step}] [expr {double($y) / $dbu}]] \
      -buffer_name tile_repeater_$count -net_name tile_repeater_net_$count
    incr count
  }
}
puts "tile outputs: $count repeaters"

unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# SETUP REPAIR
# Placed timing is judged at the real clock, so the worst paths are sized and buffered here
# instead of being left to the tree stage.
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILISATION)

# LEGAL PLACEMENT
# The port registers and buffers crowd the spine's ends, so cells may move further than
# the default before they find a row.
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
sta::redirect_file_begin $::env(BUILD_DIR)/3_place.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
sta::redirect_file_end

# CHECKS
# The reports above stay for diagnosis when a check stops the stage.
check_supplies
check_macros
check_constraints $::env(BUILD_DIR)/3_place_check_setup.rpt

write_db $::env(BUILD_DIR)/3_place.odb
