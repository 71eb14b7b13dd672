# Flat timing of the engine: the top's final netlist with the tile's netlist in each of the four
# tile instances, every instance annotated with its own extracted parasitics.
# Run by make flat-timing, once per mode and corner: sta -no_splash -exit scripts/flat_timing.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set tile_dir $::env(FLAT_TILE_DIR)
set top_dir $::env(FLAT_TOP_DIR)
file mkdir $report_dir
set stem $report_dir/${mode}_$corner

# Every input must exist, so that a missing view fails the run instead of timing less.
set sdc $::env(FLAT_SDC_DIR)/msm_engine_$mode.sdc
set inputs [list $tile_dir/6_final.v $top_dir/6_final.v \
  $tile_dir/6_final_$corner.spef $top_dir/6_final_$corner.spef $sdc]
foreach path $inputs {
  if {![file exists $path]} {
    error "flat timing: $path is missing"
  }
}

# LIBRARIES
# One corner a session, as sign-off times it.
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(RAM_LIB)] {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
read_verilog $tile_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design msm_engine
read_spef $top_dir/6_final_$corner.spef
set tiles [get_cells -filter "ref_name == msm_tile" *]
if {[llength $tiles] != 4} {
  error "flat timing: [llength $tiles] tile instances linked, four expected"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_dir/6_final_$corner.spef
}

# CONSTRAINTS
# The engine's SDC of the mode from the hand-off, read as the integration notes direct and
# with nothing added or removed. It was written flat, so it holds the tiles' own mode settings
# inside each instance, and its port budgets name their reference registers.
read_sdc $sdc
# A bad case adds its own constraints after it, and propagates the clocks that it makes.
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  source $::env(FLAT_EXTRA_SDC)
  set_propagated_clock [all_clocks]
}

# UNCLOCKED REGISTERS
source scripts/unclocked.tcl
set unclocked [unclocked_registers]
puts "unclocked registers: [llength $unclocked] of [llength [sta::all_registers -clock_pins]]"
foreach name [lrange $unclocked 0 9] {
  puts "  unclocked $name"
}

# Another script sources this one for the session alone and reports on its own.
if {[info exists flat_setup_only]} {
  return
}

# REPORTS
if {$corner eq "slow"} {
  set checks {max min}
} else {
  set checks {min}
}
report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
sta::redirect_file_begin $stem.rpt
foreach check $checks {
  report_checks -path_delay $check -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay $check -group_path_count 100 -endpoint_path_count 1 -format end -digits 1
}
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# SUMMARY
# One line for each check, read by make: a negative slack, an unannotated net, a pin over its
# slew or capacitance limit or an unclocked register fails the run.
set summary [open $stem.summary w]
set failed 0
foreach check $checks {
  if {$check eq "max"} {
    set slack [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
  } else {
    set slack [sta::worst_slack_cmd min]
    set total [sta::total_negative_slack_cmd min]
  }
  set slack_ps [format %.1f [expr {[sta::time_sta_ui $slack]}]]
  set total_ps [format %.1f [expr {[sta::time_sta_ui $total]}]]
  puts $summary "$mode $corner [expr {$check eq {max} ? {setup} : {hold}}] wns_ps $slack_ps tns_ps $total_ps"
  if {$slack < 0} {
    set failed 1
  }
}
set handle [open $stem.annotation.rpt]
set annotation [read $handle]
close $handle
# A driver whose net reaches no other pin has no parasitics to annotate: an input port that the
# register map leaves unread (AHB fields) or an output of a spare cell. These are counted apart,
# and every other driver must be annotated.
set unread 0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  set unannotated -1
} else {
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![regexp {^\S+$} $name] || [string match Found* $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {[llength $port] == 1} {
      set net [get_nets -quiet $name]
      if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0} {
        incr unread
      }
    } elseif {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] <= 1} {
        incr unread
      }
    }
  }
  set unannotated [expr {$unannotated - $unread}]
}
puts $summary "$mode $corner unloaded_drivers $unread"
puts $summary "$mode $corner unannotated_drivers $unannotated"
# Slew and capacitance against the cells' and the constraints' limits, over both levels at once:
# a long top net into a tile pin shows here on the tile's first cell, which neither level's own
# run sees.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts $summary "$mode $corner slew_violations $slew_violations"
puts $summary "$mode $corner cap_violations $cap_violations"
puts $summary "$mode $corner unclocked_registers [llength $unclocked]"
close $summary
if {$unannotated != 0 || $slew_violations != 0 || $cap_violations != 0 || [llength $unclocked] != 0} {
  set failed 1
}
exit $failed
