# TIMING REPAIR ON THE ROUTED DATABASE
# The top repairs what the threshold swaps of flow/eco.tcl left, with cells
# resized and buffers added, on extracted parasitics. In run r19 the top's extraction read
# setup at -71.2 ps (-6.4 ps at global route) and hold at -14.5 ps at FF on a link input, and
# the swaps left 64 endpoints failing with nothing left to swap. Nets over the slew or
# capacitance limit are repaired here too (ECO_ELECTRICAL=repair). Only new and resized cells
# are placed again; every net whose pins changed is routed again, and the rest of the
# layout keeps its wires.
source flow/stage.tcl
load_design $::env(BUILD_DIR)/5_3_eco.odb
set_dont_use $::env(DONT_USE_CELLS)
set out $::env(BUILD_DIR)
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_eco_repair_before.spef
}
read_constraints
report_stage 5_3_eco_repair_before

set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    dict set connections [$net getName] [net_pins $net]
  }
}

remove_fillers
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $::env(MAX_UTILISATION)
repair_timing -setup -repair_tns 100 -skip_buffer_removal -max_utilization $::env(MAX_UTILISATION)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -max_utilization $::env(MAX_UTILISATION)
set_case_analysis 0 [get_ports scan_en]

# PLACEMENT OF THE NEW AND RESIZED CELLS
set changed {}
set changed_names {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco repair: [llength $changed] cells added or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTES OF THE CHANGED NETS
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_names [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco repair: $rerouted nets routed again"
global_route -end_incremental
# As in flow/eco.tcl, a pin without an access point (DRT-1231) has its cell's nets taken up
# and the route runs again, up to three times.
set violations $out/5_3_eco_repair_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $violations -drc_report_iter_step 5 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt == 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
    error "eco repair: detailed route stopped ($message)"
  }
  global_route -start_incremental
  foreach {match name} $pins {
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco repair: no cell for the pin $name that DRT-1231 named"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        puts "eco repair: $name has no access point, [$net getName] routed again"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set count 0
if {[file exists $violations]} {
  set handle [open $violations]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "eco repair router violations: $count"
if {$count > 0} {
  write_db $out/5_3_eco_failed.odb
  error "eco repair: detailed route left $count violations (see $violations)"
}
check_placement -verbose
global_connect
check_supplies
check_macros
write_db $out/5_3_eco.odb
