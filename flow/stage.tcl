# Stages from the clock tree on read their constraints and report in the same way.
source flow/load.tcl

# CONSTRAINTS ON A BUILT TREE
# The port budgets count from the registers' mean clock arrival, so the constraints are read
# once the tree exists and the parasitics are estimated or extracted.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# LEGAL PLACEMENT
# The top has rows only in its spine, and the resizer puts a wire buffer on the straight line
# of a long net, which can lie over a tile. Every legalisation after placement therefore gets
# the placement stage's allowance of 60 um, since the placer's default of 500 sites (27 um)
# doesn't reach the spine from the middle of a tile.
proc legalise {} {
  detailed_placement -max_displacement {60 60}
}

# STAGE REPORT
proc report_stage {stage} {
  sta::redirect_file_begin $::env(BUILD_DIR)/$stage.rpt
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner slow -digits 1
  report_checks -path_delay min -corner fast -digits 1
  report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_skew
  report_design_area
  report_cell_usage
  sta::redirect_file_end
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold_slow [sta::worst_slack_scene [sta::find_scene slow] min]
  set hold_fast [sta::worst_slack_scene [sta::find_scene fast] min]
  puts [format "%s: setup wns %.1f tns %.1f, hold slow %.1f fast %.1f (ps)" $stage \
    [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui $hold_slow] [sta::time_sta_ui $hold_fast]]
}

# CLOCK LATENCY
# The core clock's latency at every macro clock pin (banks, and tiles at the top) beside the
# mean over the registers, at each corner. The banks must sit on ungated branches at about the
# registers' latency.
proc report_clock_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    puts [format "clock latency %s: registers' mean %.1f ps (%s)" $name [sta::time_sta_ui $mean] $corner]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[get_cells [$inst getName]] liberty_cell] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrivals $name]} {
        continue
      }
      dict for {corner time} [dict get $arrivals $name] {
        puts [format "clock latency %s: %s %.1f ps (%s)" $name [get_full_name $pin] [sta::time_sta_ui $time] $corner]
      }
    }
  }
}
