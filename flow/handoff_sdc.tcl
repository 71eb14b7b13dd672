source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# The fast libraries have a few arcs more than the slow ones.
suppress_message STA 1111
read_db $::env(BUILD_DIR)/6_final.odb

# CORNERS
# The port budgets count from the register nearest the mean clock arrival at every corner that
# is loaded, so all three are read and the reference pin named in the SDC holds at each. The kit
# has one set of RC rules, so the typical corner reads the slow parasitics.
define_corners slow fast typical
foreach corner {slow fast typical} {
  set key [string toupper $corner]
  foreach lib [concat $::env(${key}_LIBS) $::env(MACRO_${key}_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_spef -corner slow $::env(BUILD_DIR)/6_final_slow.spef
read_spef -corner fast $::env(BUILD_DIR)/6_final_fast.spef
read_spef -corner typical $::env(BUILD_DIR)/6_final_slow.spef

# CONSTRAINTS
# The mode's constraints compute their budgets from the built tree, and the SDC written here
# holds the result as plain commands. The second session reads that SDC alone, writes it once
# more and times the level again, so that make can compare the two.
set check $::env(HANDOFF_CHECK)
if {$::env(HANDOFF_PASS) eq "write"} {
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(HANDOFF_SDC)
  set summary $check.slack
} else {
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $check.sdc
  set summary $check.read_back.slack
}

# SLACK SUMMARY
set handle [open $summary w]
foreach corner {slow fast typical} {
  set scene [sta::find_scene $corner]
  puts $handle [format "%s setup %.2f hold %.2f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $handle [format "tns setup %.2f hold %.2f" \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $handle
