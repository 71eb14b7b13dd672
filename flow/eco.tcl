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
# Hold buffers and flops keep their flavour, so that no hold path gets faster.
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

report_stage 5_3_eco
check_placement -verbose
global_connect
check_supplies
check_macros

write_db $out/5_3_eco.odb
