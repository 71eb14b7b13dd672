source flow/stage.tcl
load_design $::env(BUILD_DIR)/5_2_route.odb
set_dont_use $::env(DONT_USE_CELLS)
set out $::env(BUILD_DIR)

# EXTRACTED PARASITICS
# The repair judges the routed wires as the finished layout will, since the global-route
# estimates left setup misses that only extraction showed.
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_3_eco_before.spef
}
read_constraints
report_stage 5_3_eco_before

# THRESHOLD SWAP
# Only the threshold voltage of a cell on a failing path changes. The flavours share their
# footprint and pins, so every cell keeps its place and every wire stays as routed.
set block [ord::get_db_block]
set footprint {}
foreach inst [$block getInsts] {
  dict set footprint [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
}
# The resizer's own swap crashes on a routed database, so the swap is done here, cell by
# cell along the failing paths, to the fastest flavour.
# Hold buffers and flops keep their flavour here, so that no hold path gets faster.
proc fastest_flavour {inst} {
  set master [$inst getMaster]
  if {[string match hold* [$inst getName]] || [$master isSequential]} {
    return ""
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem flavour] || $flavour eq "SL"} {
    return ""
  }
  return [[ord::get_db] findMaster ${stem}SL]
}

# Paths within 10 ps of failing are swapped too: sign-off's extraction read a link input path
# 8 ps worse than this stage's in run r07 (+3.7 ps here, -4.7 ps there).
set margin 10
# With ECO_KEEP_CLOCK set, cells of the clock network keep their flavour. At the top, the
# swaps sped up the core tree (run r08: 42 clock cells) but not the fabric tree's delay chain,
# so under the test clock the fabric registers came 210 ps after the core's reference register
# and 68 endpoints missed hold in shift.
set keep_clock [expr {[info exists ::env(ECO_KEEP_CLOCK)] && $::env(ECO_KEEP_CLOCK)}]
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set swapped 0
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {$keep_clock && [sta::is_clock $pin]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set faster [fastest_flavour $inst]
      if {$faster ne "" && $faster ne "NULL"} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  puts "eco round $round: [llength $paths] failing endpoints, $swapped cells swapped"
  if {$swapped == 0} {
    break
  }
}

# HOLD BUFFERS ON FAILING SETUP PATHS
# A path that still fails after the swaps may carry more hold buffers than its hold needs:
# in run r13 a link input crossed seven of them after the hold repairs at global route and
# failed setup by 1.6 ps at SS, with 71.5 ps of hold slack at FF. Such a buffer takes the
# fastest flavour when it drives a single pin and its endpoint keeps the hold floor at both
# corners afterwards, else it is swapped back. The floor stands 20 ps above the hold margin,
# since on link inputs the shift mode reads up to 7 ps (FF) and 17 ps (SS) less hold slack
# than the functional mode, which is the only one loaded here.
set hold_floor [expr {$::env(HOLD_MARGIN) + 20}]
proc endpoint_slack {pin kind corners} {
  set worst 1e30
  foreach corner $corners {
    set path [find_timing_paths -path_delay $kind -corner $corner -to $pin]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set hold_swapped 0
set hold_kept 0
# The failing paths are read into pins before any swap: a swap updates the timing, and a path
# found before it no longer stands (run r19's top crashed in get_property on the second path).
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  lappend failing [list [get_property $path endpoint] [[$path path] pins]]
}
foreach entry $failing {
  lassign $entry endpoint pins
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match hold* [$inst getName]] || [llength [[$iterm getNet] getITerms]] != 2
        || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    if {[endpoint_slack $endpoint min {slow fast}] < $hold_floor} {
      $inst swapMaster $master
      incr hold_kept
    } else {
      incr hold_swapped
    }
    if {[endpoint_slack $endpoint max slow] >= $margin} {
      break
    }
  }
}
puts "eco hold buffers: $hold_swapped swapped on failing setup paths, $hold_kept kept for hold"

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $footprint $name]
      || [dict get $footprint $name] ne [list [[$inst getMaster] getWidth] [$inst getLocation]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved cells were added, resized or moved, which the routed wires don't allow"
}

# ELECTRICAL REPAIR ON THE ROUTED WIRES
# A long net in a bundle of parallel wires can end over the slew limit once extracted: run
# r09's tile read 16.8 fF at global route on a 97 um read-data net between a bank's output
# mux and the port register, and 27.6 fF extracted (0.24 fF/um, against 0.17 fF/um on its
# layer alone), for 0.330 ns against 0.32. Each such net gets double spacing on every layer
# and is routed again, with no cell added or moved: a repair that moved cells left a pin
# nearby without an access point (DRT-1231).
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set repaired {}
foreach line [split $violators \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set repaired [$net getName] $net
    }
  }
}
puts "eco electrical: [dict size $repaired] nets over the slew or capacitance limit on extracted parasitics"
# A level with ECO_ELECTRICAL=repair leaves them to its timing repair with placement
# (flow/eco_repair.tcl): at the top of run r19 the double-spaced route of one such net left 152
# router violations that did not fall over several passes.
if {[dict size $repaired] > 0 && [info exists ::env(ECO_ELECTRICAL)] && $::env(ECO_ELECTRICAL) eq "repair"} {
  puts "eco electrical: left to the timing repair"
  set repaired {}
}
if {[dict size $repaired] > 0} {
  set top_layer $::env(MAX_LAYER)
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set spacing [odb::dbTechNonDefaultRule_create $block eco_double_spacing]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set rule [odb::dbTechLayerRule_create $spacing $layer]
      $rule setWidth [$layer getWidth]
      $rule setSpacing [expr {2 * [$layer getSpacing]}]
    }
  }

  global_route -start_incremental
  dict for {name net} $repaired {
    puts "eco electrical: $name routed again with double spacing"
    $net setNonDefaultRule $spacing
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # A routed database can stop the router with DRT-1231 (a pin without an access point) on a
  # cell beside the rerouted nets: run r11's ECO stopped so on a flop's scan enable pin that it
  # had not touched. The wires of every net on that cell are then taken up too and the route
  # runs again, up to three times.
  set violations $::env(BUILD_DIR)/5_3_eco_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $violations -drc_report_iter_step 5 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 3 || ![string match *DRT-1231* $message] || [llength $pins] == 0} {
      error "eco: detailed route stopped ($message)"
    }
    global_route -start_incremental
    foreach {match name} $pins {
      # The router prints the name as the database holds it, brackets escaped.
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no cell for the pin $name that DRT-1231 named"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          puts "eco electrical: $name has no access point, [$net getName] routed again"
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
  }
  set count 0
  if {[file exists $violations]} {
    set handle [open $violations]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "eco router violations: $count"
  if {$count > 0} {
    write_db $out/5_3_eco_failed.odb
    error "eco: detailed route left $count violations (see $violations)"
  }
}

report_stage 5_3_eco
check_placement -verbose
global_connect
check_supplies
check_macros

write_db $out/5_3_eco.odb
