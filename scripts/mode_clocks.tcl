# Registers left without a clock by a level's sign-off constraints in one mode, at SS, on its
# final database. Run by make mode-clocks: one session a mode.
set mode $::env(MODE)
set report $::env(REPORT)
read_db $::env(ODB)
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
  read_liberty $lib
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN)_$mode.sdc
if {[info exists ::env(EXTRA_SDC)]} {
  source $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# COUNT
source scripts/unclocked.tcl
set unclocked [unclocked_registers]
set total [llength [sta::all_registers -clock_pins]]
if {$total == 0} {
  error "mode clocks: no register found in $::env(ODB)"
}
set handle [open $report w]
puts $handle "$mode unclocked_registers [llength $unclocked] of $total"
foreach name [lrange $unclocked 0 9] {
  puts $handle "  unclocked $name"
}
close $handle
