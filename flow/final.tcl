source flow/stage.tcl
load_design $::env(BUILD_DIR)/5_3_eco.odb
global_connect
set out $::env(BUILD_DIR)

# DATABASE, LAYOUT AND NETLIST
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

# PARASITICS
# The platform's rules hold a single model, so both corners get the same extraction. Each
# corner still has its own file, which the views and flat timing read by corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $out/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final_$corner.spef
}

# TIMING
read_constraints
report_stage 6_final
report_clock_latencies core_clk
write_sdc -no_timestamp $out/6_final.sdc
