# The engine's SDC read flat, as chip timing reads it: the engine's final netlist linked with the
# tile's netlist in every tile instance.
# HANDOFF_PASS=case reads the mode's constraints, which flat reach the pins inside the tiles
# (every scan flop's SE pin in shift, every collar's BIST-active register in bist), and writes
# them out, so that the hand-off target can take their case analysis.
# HANDOFF_PASS=read reads the hand-off's SDC alone and writes it again, so that the target can
# compare the two.
# Run by the hand-off target in sta, with the slow libraries and no parasitics: neither pass
# times anything, and the port budgets that the first pass computes here are not taken.
# The kit's libraries draw a warning on every read (STA-1212, timing groups from output ports).
suppress_msg 1212
set tile_dir $::env(HANDOFF_TILE_DIR)
set top_dir $::env(HANDOFF_TOP_DIR)
foreach path [list $tile_dir/6_final.v $top_dir/6_final.v] {
  if {![file exists $path]} {
    error "hand-off SDC: $path is missing"
  }
}

foreach lib [concat $::env(SLOW_LIBS) $::env(RAM_LIB)] {
  read_liberty $lib
}
read_verilog $tile_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design msm_engine
set tiles [get_cells -filter "ref_name == msm_tile" *]
if {[llength $tiles] != 4} {
  error "hand-off SDC: [llength $tiles] tile instances linked, four expected"
}

set ::clock_tree_built 1
if {$::env(HANDOFF_PASS) eq "case"} {
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(HANDOFF_CASE_SDC)
} else {
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $::env(HANDOFF_CHECK).sdc
}
