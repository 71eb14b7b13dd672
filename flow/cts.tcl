source flow/stage.tcl
load_design $::env(BUILD_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# BANK CLOCK PINS
# The tree builder would give the banks a macro tree of their own, clocked apart from the
# registers around them. Their clock pins are taken off the net here and fed from the
# register tree once it is built.
set block [ord::get_db_block]
set bank_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend bank_clocks [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "bank clock pins set aside: [llength $bank_clocks]"

# RECEIVE REGISTERS
# With no common-path credit a register that captures from a port needs about 0.1 times its
# clock latency plus 8 ps of hold, measured from the registers' mean, where the port budgets
# start. At the top's 460 ps that was 54 ps, and the link inputs carried up to seven hold
# buffers (run r13). The registers within three cells of a port named by TAP_PORTS are therefore
# clocked one level earlier than the rest: ungated ones straight from the net above their leaf
# buffer, gated ones from a gate of their own hung one level higher. Each level is about 25 ps
# at SS, which takes about 26 ps off the hold need and stays within the port skew limit.
proc port_registers {patterns} {
  set found {}
  set queue {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]] && [$term getIoType] eq "INPUT" && [$term getNet] ne "NULL"} {
        lappend queue [list [$term getNet] 0]
      }
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] $inst
        }
      } elseif {$depth < 3 && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}

set ::tapped {}
if {[info exists ::env(TAP_PORTS)] && $::env(TAP_PORTS) ne ""} {
  set ::tapped [port_registers $::env(TAP_PORTS)]
}
set tapped $::tapped
puts "receive registers for the early tap: [dict size $tapped]"

# CLOCK GATES BY REGION
# Synthesis gives one gate to each enable, and a gate can clock up to 224 registers spread over
# a unit. Left to the tree builder, each gate got a tree of its own below a separate tree to the
# gates, and its registers were clocked up to 30 ps after the free ones (run r15's first tree),
# which took the mean past the port registers. So each gate's registers are split by place into
# clusters of at most GATE_CLUSTER_SIZE, each cluster gets a copy of the gate at its centre that
# drives it directly, and the gates' clock pins are set aside like the banks' and hung on the
# register tree once it is built, one level above a leaf, so that a gate takes the place of a
# leaf buffer.
set dbu [$block getDbUnitsPerMicron]
set cluster_size $::env(GATE_CLUSTER_SIZE)

proc cluster_by_place {pins count} {
  # Lloyd's k-means on the pins' places, started from pins evenly spaced in x order.
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend points [list $x $y $pin]
  }
  set points [lsort -real -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set point [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
    lappend centres [lrange $point 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved 0
    for {set index 0} {$index < $count} {incr index} {
      set group [lindex $members $index]
      if {![llength $group]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      if {$centre ne [lindex $centres $index]} {
        set moved 1
      }
      lset centres $index $centre
    }
    if {!$moved} {
      break
    }
  }
  set clusters {}
  foreach group $members {
    if {[llength $group]} {
      lappend clusters [lmap point $group {lindex $point 2}]
    }
  }
  return $clusters
}

# A level that sets GATE_SINKS keeps the copies on their root net instead, so that the tree
# builder takes each gate as a sink among the free registers and builds no tree below it. With
# gates hung above a leaf, the tile's 362 copies crowded its 16 branch nets and the leaf balance
# did not converge (run r17). Only the copies for receive registers are still set aside, since
# they must hang one level early.
set gate_sinks [expr {[info exists ::env(GATE_SINKS)] && $::env(GATE_SINKS)}]
set small_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_$::env(PRIMARY_VT)]
set large_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_$::env(PRIMARY_VT)]
set gate_clocks {}
set synthesised 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_clocks $inst
  }
}
set gates {}
foreach inst $gate_clocks {
  incr synthesised
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "clock gate [$inst getName] clocks nothing"
  }
  set receive {}
  set rest {}
  foreach iterm $loads {
    if {[dict exists $tapped [[$iterm getInst] getName]]} {
      lappend receive $iterm
    } else {
      lappend rest $iterm
    }
  }
  set clusters {}
  set early {}
  foreach group [list $rest $receive] flag {0 1} {
    if {[llength $group]} {
      foreach cluster [cluster_by_place $group [expr {int(ceil(double([llength $group]) / $cluster_size))}]] {
        lappend clusters $cluster
        lappend early $flag
      }
    }
  }
  set root [[$inst findITerm CLK] getNet]
  set index 0
  foreach cluster $clusters flag $early {
    if {$index == 0} {
      set gate $inst
      set gate_net $net
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$index]
      set gate_net [odb::dbNet_create $block [$net getName]_copy_$index]
      $gate_net setSigType CLOCK
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $gate_net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $gate_net
      }
    }
    # The test enable comes from the scan enable net of a flop in the cluster. Copies that kept
    # their gate's own net left it with 67 loads over 120 um of the tile, which extraction read
    # at 342 ps of slew against 320, and the routed repair failed (run r18).
    foreach iterm $cluster {
      set scan_enable [[$iterm getInst] findITerm SE]
      if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"} {
        [$gate findITerm SE] disconnect
        [$gate findITerm SE] connect [$scan_enable getNet]
        break
      }
    }
    $gate swapMaster [expr {[llength $cluster] > 6 ? $large_gate : $small_gate}]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $cluster {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set master [$gate getMaster]
    $gate setLocation [expr {round($sum_x / [llength $cluster] - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / [llength $cluster] - [$master getHeight] / 2.0)}]
    $gate setPlacementStatus PLACED
    if {$gate_sinks && !$flag} {
      [$gate findITerm CLK] connect $root
    } else {
      [$gate findITerm CLK] disconnect
    }
    lappend gates [list $gate $root $flag]
    incr index
  }
}
puts "clock gates: $synthesised from synthesis, [llength $gates] after the split by region,\
  [expr {$gate_sinks ? {clock pins on their roots} : {clock pins set aside}}]"

# CORE CLOCK MUX
# At the top, the core clock mux that drives the tiles' clock pins is moved to the middle of
# the spine, so that the four tile branches and the spine's registers start from one point.
set mux ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "msm_tile"} {
    continue
  }
  foreach iterm [[[$inst findITerm core_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
}
if {$mux ne ""} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  $mux setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $mux setPlacementStatus PLACED
  # An AO21x1 took 63 ps at SS with its output wire (run r08).
  $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_R]
  puts "core clock mux [$mux getName] at the spine's centre"

  # The mux's select and test clock inputs come from gates beside the south pins. The resizer
  # leaves them alone as clock nets, and in run r08 they reached the moved mux at 0.41 ns, so
  # each gets a chain of repeaters, one every 40 um from its driver to the mux.
  set repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$::env(PRIMARY_VT)]
  set chain 0
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [string match clkbuf* [$driver getName]] || [string match wire* [$driver getName]]} {
      continue
    }
    lassign [$driver getLocation] x0 y0
    lassign [$mux getLocation] x1 y1
    set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDbUnitsPerMicron]}]
    set count [expr {int($length / 40.0)}]
    set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    for {set index $count} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($count + 1)}]
      set x [expr {($x0 + $fraction * ($x1 - $x0)) / double([$block getDbUnitsPerMicron])}]
      set y [expr {($y0 + $fraction * ($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
      insert_buffer -buffer_cell [$repeater getName] -load_pins [get_pins $load] -location [list $x $y] \
        -buffer_name mux_repeater_$chain -net_name mux_repeater_net_$chain
      # The command appends to the name it is given, so the new repeater is found as the
      # driver of the pin that it now feeds.
      foreach other [[[sta::sta_to_db_pin [get_pins $load]] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set load [[$other getInst] getName]/A
        }
      }
      incr chain
    }
    puts [format "clock mux input %s: %.0f um from %s, %d repeaters" [[$iterm getMTerm] getName] $length [$driver getName] $count]
  }
}

# TILE CLOCK PINS
# With the gates as sinks, the tree builder gathered the gate copies and the tiles into one tree
# of macro sinks and clocked the tiles' pins with the gates, so the tiles' registers came about
# 200 ps after the top's (run r18). The tiles' clock pins are therefore set aside like the
# banks' and fed after the tree, each through a buffer of its own from the tree's root.
set tile_clocks {}
if {$gate_sinks} {
  foreach inst [$block getInsts] {
    set pin [$inst findITerm core_clk]
    if {[[$inst getMaster] isBlock] && $pin ne "NULL"} {
      lappend tile_clocks [list $pin [$pin getNet]]
      $pin disconnect
    }
  }
  puts "tile clock pins set aside: [llength $tile_clocks]"
}

# Whether a clock gate lies above a net.
proc gated_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# CLOCK TREE
# The primary flavour's BUFx12 drives every level, and M5 carries the clock wires (set by
# load_design). Balancing loads are left out, since the builder picks an inverter for them
# that has no layout view here (CTS-0118). Leaf clusters are held to CLUSTER_DIAMETER, because
# the builder's own choice of 50 um put port registers 45 ps after the mean arrival.
set clock_buffer BUFx12_ASAP7_75t_$::env(PRIMARY_VT)
set tree_nets {}
if {$gate_sinks} {
  foreach iterm [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set net [[sta::sta_to_db_pin $iterm] getNet]
    if {$net ne "NULL" && ![gated_net $net] && [lsearch -exact $tree_nets [$net getName]] < 0} {
      lappend tree_nets [$net getName]
    }
  }
  puts "clock nets for the tree builder: $tree_nets"
  set tree_nets [list -clk_nets $tree_nets]
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$tree_nets \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter $::env(CLUSTER_DIAMETER) \
  -repair_clock_nets -dont_use_dummy_load

# BANKS ON THE TREE
# A bank clock pin loads its net with 25 fF, as much as fifty flops. Each bank therefore gets
# a clock buffer of its own, fed from the net that feeds the leaf buffer nearest to its pin,
# so that it is clocked at the registers' latency without slowing their leaf. Only leaves with
# no clock gate above them are taken, because a bank's clock must run in every cycle.
# The net that feeds the clock buffer driving a net, or the net itself at the root.
proc tap_above {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

set leaves {}
foreach iterm [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  # The tiles' clock nets are no leaves: a gate hung above them joined the tiles' own tree
  if {[[[[sta::sta_to_db_pin $iterm] getInst] getMaster] isBlock]} {
    continue
  }
  set net [[sta::sta_to_db_pin $iterm] getNet]
  if {$net ne "NULL" && ![dict exists $leaves [$net getName]] && ![gated_net $net]} {
    dict set leaves [$net getName] $net
  }
}
puts "ungated leaf nets for the banks: [dict size $leaves]"
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach entry $bank_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found x y
  set leaf ""
  set best_distance 1e30
  dict for {name net} $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set location [[$driver getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best_distance} {
        set leaf [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$leaf eq ""} {
    error "no leaf of the $root tree for [[$pin getInst] getName]"
  }
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$index]
  set net [odb::dbNet_create $block clknet_bank_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName]/clk from [$parent getName] beside leaf [$leaf getName]"
  incr index
}

# Ungated receive registers leave their leaf for a BUFx2 of their own on the net above it,
# one for each leaf, which is about 20 ps faster than the leaf's BUFx12 at the top's loads.
# Hung straight on the net above, they came 49 ps early on average (run r15), past the port
# skew limit.
# A level may name a faster tap buffer (RECEIVE_TAP_CELL): at the top the BUFx2 took 36 ps
# from the branch net, which left the receive registers only 9 ps before the mean (run r16).
set tap_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT)
if {[info exists ::env(RECEIVE_TAP_CELL)] && $::env(RECEIVE_TAP_CELL) ne ""} {
  set tap_cell $::env(RECEIVE_TAP_CELL)
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps {}
dict for {name inst} $tapped {
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [gated_net $net]} {
    continue
  }
  dict lappend taps [$net getName] $pin
}
set moved 0
set index 0
dict for {leaf_name pins} $taps {
  set net [$block findNet $leaf_name]
  set parent [tap_above $net]
  if {$parent eq $net} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $tap_master clkbuf_receive_$index]
  set tap_net [odb::dbNet_create $block clknet_receive_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $tap_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $tap_net
    incr moved
  }
  $buffer setLocation [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "receive registers on $index early taps: $moved"

# GATES ON THE TREE
# Each gate's clock pin joins the net that feeds the ungated leaf buffer nearest to it, where a
# leaf buffer's own input would be, on the tree of the root that clocked the gate before. The top
# has two trees, and a fabric gate hung on the core tree moved the AHB port's held registers to
# the core clock (run r15: shift hold at -2.3 ns on u_ahb_cdc.held_wdata).
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaf_roots {}
dict for {name net} $leaves {
  dict set leaf_roots $name [tree_root $net]
}
# At the top, the nearest leaf put 89 gates and 10 leaves on one net in the sequencer's corner
# (run r15), which came 90 ps late, and the leaf balance then delayed most other leaves to
# match. Where the nearest leaf's net above has more than GATE_NET_LOADS loads, a level that
# sets it takes the least loaded net above a leaf at most 25 um further. Without that bound,
# gates 230 um apart shared one net, which came 135 ps late.
set load_limit [expr {[info exists ::env(GATE_NET_LOADS)] ? $::env(GATE_NET_LOADS) : 0}]
set spread_reach [expr {25 * [$block getDbUnitsPerMicron]}]
set hung 0
set spread 0
foreach entry $gates {
  lassign $entry gate root early
  if {$gate_sinks && !$early} {
    continue
  }
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  set candidates {}
  dict for {name net} $leaves {
    if {[dict get $leaf_roots $name] ne [$root getName]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set location [[$driver getInst] getLocation]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        lappend candidates [list $distance [$driver getInst]]
      }
    }
  }
  if {![llength $candidates]} {
    error "no leaf of the [$root getName] tree for [$gate getName]"
  }
  set candidates [lsort -real -index 0 $candidates]
  set parent ""
  set nearest ""
  set fewest 0
  set reach [expr {[lindex $candidates 0 0] + $spread_reach}]
  foreach candidate $candidates {
    if {$parent ne "" && ($load_limit == 0 || [lindex $candidate 0] > $reach)} {
      break
    }
    set above [[[lindex $candidate 1] findITerm A] getNet]
    if {$early} {
      set above [tap_above $above]
    }
    set count [llength [$above getITerms]]
    if {$nearest eq ""} {
      set nearest $above
    }
    if {$parent eq "" || $count < $fewest} {
      set parent $above
      set fewest $count
    }
    if {$count <= $load_limit} {
      break
    }
  }
  if {$parent ne $nearest} {
    incr spread
  }
  [$gate findITerm CLK] connect $parent
  incr hung
}
puts "clock gates hung on the register tree: $hung, $spread of them beside a farther leaf for the load limit"

# CLOCK BUFFERS AMONG THEIR LOADS
# The builder sets each branch buffer where the tree's geometry puts it, and a position over a
# bank is legalised to the nearest free row beside it. In run r10 the tile's clkbuf_5_17 sat at
# x = 57.6 um with its 16 leaves and 2 bank buffers in the bank channel 25 to 37 um west: its
# routed net was 126 um long with 25 fF of wire, the leaves' inputs saw 150 to 190 ps of slew,
# and the bank write-data registers behind them were clocked 50 ps after the mean, past the
# port skew limit. A branch buffer with at least three loads that sits more than
# CLOCK_BUFFER_SHIFT um from the centre of its loads is moved to that centre, deepest level
# first, so that the long wire carries one load instead of all of them.
if {[info exists ::env(CLOCK_BUFFER_SHIFT)]} {
  set dbu [$block getDbUnitsPerMicron]
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_([0-9]+)_} $name -> level]} {
      lappend branches [list $level $inst]
    }
  }
  set moved 0
  foreach entry [lsort -integer -decreasing -index 0 $branches] {
    set inst [lindex $entry 1]
    set net [[$inst findITerm Y] getNet]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count < 3} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    lassign [$inst getLocation] x0 y0
    set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
    if {$distance > $::env(CLOCK_BUFFER_SHIFT)} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      puts [format "clock buffer %s moved %.1f um to the centre of its %d loads" [$inst getName] $distance $count]
      incr moved
    }
  }
  puts "clock buffers moved among their loads: $moved"
}

# LEAF BALANCE
# The builder's paths to the leaves differ by one buffer level (four or five), so some leaf
# nets were clocked 30 to 40 ps before the mean, and the port registers on them missed setup
# from their inputs (run r15). A leaf driver, buffer or gate, whose registers lie more than
# BALANCE_TOLERANCE ps before the registers' mean at SS gets a delay buffer at its input, in
# rounds, until every leaf is within it.
proc leaf_arrivals {} {
  estimate_parasitics -placement
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {[dict exists $::tapped [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    dict lappend leaves $driver [expr {[dict get $corners slow] * 1e12}]
  }
  return $leaves
}

proc balance_leaves {tolerance rounds} {
  set block [ord::get_db_block]
  set delay_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT)
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set leaves [leaf_arrivals]
    set all {}
    dict for {driver times} $leaves {
      lappend all {*}$times
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set early {}
    dict for {driver times} $leaves {
      set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$leaf_mean < $mean - $tolerance} {
        lappend early $driver
      }
    }
    puts [format "leaf balance round %d: mean %.1f ps, %d of %d leaves more than %.0f ps early" \
      $round $mean [llength $early] [dict size $leaves] $tolerance]
    if {![llength $early]} {
      break
    }
    foreach driver $early {
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      lassign [$driver getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$driver getName]/$input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance_$count -net_name clock_balance_net_$count
      incr count
    }
  }
  return $count
}

set_propagated_clock [all_clocks]
set balance_buffers [balance_leaves $::env(BALANCE_TOLERANCE) 6]
puts "leaf balance: $balance_buffers delay buffers"

# PORT REGISTER BALANCE
# Sign-off holds every register on a port path within 5% of the period of the registers' mean
# arrival. On the top's first gated tree, 206 grid and link output registers behind gates came
# up to 85 ps late and 57 receive registers up to 66 ps early (run r15). A level that sets
# PORT_BALANCE (ps) gets, after the leaf balance, rounds in which each leaf driver of port
# registers outside that window is changed. A late one goes to SLVT, and then past the delay
# buffer in front of it, and an early one gets a new delay buffer. Gates raised to the branch
# net above instead took it from 4 to 24 loads, and its other leaves came 60 ps late.
proc port_path_registers {} {
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getNet] eq "NULL" || [$term getSigType] eq "CLOCK" || [[$term getNet] getSigType] eq "CLOCK"
        || [string match scan_* $name] || [string match test_* $name]} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      lappend forward [$term getNet]
    } else {
      lappend backward [$term getNet]
    }
  }
  set found {}
  set seen {}
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[string match *DF* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found [[$iterm getInst] getName] 1
        }
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen {}
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] || [$master isBlock]} {
        continue
      }
      if {[string match *DF* [$master getName]]} {
        dict set found [[$iterm getInst] getName] 1
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# {mean {driver {offset ...}}}: each port register's arrival at SS against the mean of all, by its leaf driver
proc port_offsets {registers} {
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  set mean [expr {$sum / [dict size $latencies] * 1e12}]
  set drivers {}
  dict for {pin corners} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $registers [[$iterm getInst] getName]]} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne ""} {
      dict lappend drivers $driver [expr {[dict get $corners slow] * 1e12 - $mean}]
    }
  }
  return [list $mean $drivers]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc balance_ports {registers early late rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT)
  set added 0
  set raised 0
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [port_offsets $registers] mean drivers
    set low {}
    set high {}
    dict for {driver offsets} $drivers {
      set first [tcl::mathfunc::min {*}$offsets]
      set last [tcl::mathfunc::max {*}$offsets]
      if {$last > $late && $first > -$early + 25} {
        lappend high $driver
      } elseif {$first < -$early && $last < $late - 25} {
        lappend low $driver
      }
    }
    puts [format "port balance round %d: mean %.1f ps, %d port leaves late, %d early" $round $mean [llength $high] [llength $low]]
    set moves [llength $low]
    foreach driver $high {
      set master [[$driver getMaster] getName]
      if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL fast_master]} {
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$fast_master] 0]
        incr swapped
        incr moves
        continue
      }
      set input [clock_input $driver]
      set net [$input getNet]
      set above [net_driver $net]
      if {$above eq "" || ![regexp {^(clock|port)_balance_} [$above getName]]} {
        continue
      }
      set parent [[$above findITerm A] getNet]
      set pin [get_pins [$driver getName]/[[$input getMTerm] getName]]
      disconnect_pin [$net getName] $pin
      connect_pin [$parent getName] $pin
      incr raised
      incr moves
      # A delay buffer left without loads goes
      if {[llength [$net getITerms]] == 1} {
        set name [$above getName]
        disconnect_pin [$parent getName] [get_pins $name/A]
        disconnect_pin [$net getName] [get_pins $name/Y]
        delete_instance [get_cells $name]
        delete_net [get_nets [$net getName]]
      }
    }
    # The moves leave the estimate stale, and insert_buffer refuses to start on it
    estimate_parasitics -placement
    foreach driver $low {
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$driver getName]/[[[clock_input $driver] getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_balance_$added -net_name port_balance_net_$added
      incr added
    }
    if {!$moves} {
      break
    }
  }
  return [list $added $raised $swapped]
}

if {[info exists ::env(PORT_BALANCE)]} {
  set registers [port_path_registers]
  lassign [balance_ports $registers $::env(PORT_BALANCE) $::env(PORT_BALANCE) 8] added raised swapped
  puts "port balance: [dict size $registers] registers on port paths, $added delay buffers, $swapped leaf drivers in SLVT, $raised passed a delay buffer"
}

# TILES ON THE TREE
# Each tile's buffer is fed from the root net and then delayed by buffers at its input until
# the tile's pin arrival plus its own longest clock path (its view's max_clock_tree_path) comes
# within TILE_BALANCE ps below the registers' mean at SS.
proc tile_insertion {} {
  foreach lib $::env(MACRO_SLOW_LIBS) {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  error "no max_clock_tree_path in the macro views"
}

proc tile_arrival {pin} {
  estimate_parasitics -placement
  set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals core_clk slow]]
}

if {[llength $tile_clocks]} {
  set ::clock_tree_built 1
  set insertion [tile_insertion]
  set tile_buffer_master [[ord::get_db] findMaster $clock_buffer]
  set dbu [$block getDbUnitsPerMicron]

  # One trunk buffer beside the root's driver feeds the four tile buffers: hung straight on the
  # clock mux's output they slowed it, and with it the whole tree, by about 40 ps each (run r18).
  set root [lindex $tile_clocks 0 1]
  set trunk [odb::dbInst_create $block $tile_buffer_master clkbuf_tile_trunk]
  set trunk_net [odb::dbNet_create $block clknet_tile_trunk]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $root
  [$trunk findITerm Y] connect $trunk_net
  set trunk_x 0
  set trunk_y 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] trunk_x trunk_y
    }
  }
  $trunk setLocation $trunk_x $trunk_y
  $trunk setPlacementStatus PLACED

  set tiles {}
  set index 0
  foreach entry $tile_clocks {
    lassign $entry pin root
    lassign [$pin getAvgXY] found x y
    set buffer [odb::dbInst_create $block $tile_buffer_master clkbuf_tile_$index]
    set net [odb::dbNet_create $block clknet_tile_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {round($trunk_x + 0.8 * ($x - $trunk_x))}] [expr {round($trunk_y + 0.8 * ($y - $trunk_y))}]
    $buffer setPlacementStatus PLACED
    lappend tiles [list $pin $buffer 0]
    incr index
  }

  # A tile fed this way can still come late, when the trunk's path to its pin is longer than
  # the register tree's insertion less the tile's own (run r18: pins at 287 to 292 ps against a
  # target of 198 ps). The rest of the core tree is then delayed at its root, by one BUFx2 a
  # round at the root's driver, until the tiles' mean is within TILE_BALANCE of the registers'.
  set tree_pins {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk} {
      lappend tree_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set root_delays 0
  for {set round 0} {$round < 12} {incr round} {
    set late 0.0
    foreach tile $tiles {
      set late [expr {$late + [tile_arrival [lindex $tile 0]] + $insertion}]
    }
    set late [expr {$late / [llength $tiles] - [mean_clock_arrival core_clk slow]}]
    if {$late <= $::env(TILE_BALANCE)} {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT) -load_pins [get_pins $tree_pins] \
      -location [list [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]] \
      -buffer_name clock_root_delay_$root_delays -net_name clock_root_delay_net_$root_delays
    incr root_delays
  }
  puts [format "core tree delayed at its root by %d buffers, tiles' registers %.1f ps after the mean" $root_delays $late]

  # Rounds of one delay buffer for each tile that is still early, measured again after each.
  for {set round 0} {$round < 20} {incr round} {
    set target [expr {[mean_clock_arrival core_clk slow] - $insertion}]
    set early 0
    set next {}
    foreach tile $tiles {
      lassign $tile pin buffer delays
      if {[tile_arrival $pin] < $target - $::env(TILE_BALANCE)} {
        lassign [$buffer getLocation] bx by
        set name [$buffer getName]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT) -load_pins [get_pins $name/A] \
          -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
          -buffer_name clock_${name}_delay_$delays -net_name clock_${name}_delay_net_$delays
        incr delays
        incr early
      }
      lappend next [list $pin $buffer $delays]
    }
    set tiles $next
    if {!$early} {
      break
    }
  }
  set target [expr {[mean_clock_arrival core_clk slow] - $insertion}]
  foreach tile $tiles {
    lassign $tile pin buffer delays
    puts [format "tile %s: clock pin at %.1f ps with %d delay buffers, target %.1f ps (mean less %.1f ps)" \
      [[$pin getInst] getName] [tile_arrival $pin] $delays $target $insertion]
  }
}

# FABRIC TREE DELAY
# In the test modes the test clock runs through both clock muxes, and the fabric tree, which
# clocks only the AHB port, is far shorter than the core tree (run r07: 128 ps against 412 ps
# at SS). Every path between the two domains then missed hold by the difference, and the AHB
# outputs missed their hold budget. A chain of buffers at the fabric root brings the fabric
# registers' mean arrival up to the core registers'. The three clock pins sit side by side
# on the south edge, so the functional clocks' arrivals stand for the test clock's.
proc mean_arrivals {} {
  estimate_parasitics -placement
  return [list [mean_clock_arrival core_clk slow] [mean_clock_arrival fab_clk slow]]
}

proc add_fabric_delay {index} {
  insert_buffer -net fab_root -buffer_cell $::fabric_delay_cell \
    -buffer_name fab_delay_$index -net_name fab_delay_net_$index
}

if {[$block findNet fab_root] ne "NULL"} {
  set ::clock_tree_built 1
  set ::fabric_delay_cell BUFx2_ASAP7_75t_$::env(PRIMARY_VT)
  lassign [mean_arrivals] core fabric
  puts [format "fabric tree: mean arrival %.1f ps against the core's %.1f ps" $fabric $core]
  # Buffers are added in rounds of four fifths of the estimated count, each round measured, so
  # that the chain approaches the core's arrival from below: a removed clock buffer would
  # leave a hole in the placement. One round of 24 at once overshot by 94 ps.
  set count 0
  set step 0
  while {$count < 60} {
    set gap [expr {$core - $fabric}]
    if {$step > 0 && $gap < $step / 2} {
      break
    }
    set round [expr {$step > 0 ? max(1, int(0.8 * $gap / $step)) : 1}]
    for {set i 0} {$i < $round} {incr i} {
      add_fabric_delay $count
      incr count
    }
    set before $fabric
    lassign [mean_arrivals] core fabric
    set step [expr {($fabric - $before) / $round}]
    # With the gates as sinks the fabric root drives two root buffers, and the first delay
    # buffer only takes their load off the clock mux (run r18: -0.4 ps), so it is not judged.
    if {$step <= 0 && $count > 1} {
      error "fabric delay buffers added no delay"
    }
    set step [expr {max($step, 0)}]
    puts [format "fabric tree: %d buffers, mean arrival %.1f ps against the core's %.1f ps" $count $fabric $core]
  }
  puts [format "fabric tree: %d delay buffers, mean arrival %.1f ps against the core's %.1f ps" \
    $count $fabric $core]
}

# LEGAL PLACEMENT
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
legalise
estimate_parasitics -placement

# PORT BUDGETS ON THE BUILT TREE
read_constraints

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at both. The scan enable is left free for hold
# repair so that the shift paths between flops are repaired as well.
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILISATION)
unset_case_analysis [get_ports scan_en]
# A level with PORT_HOLD_STAGE=grt leaves its input ports to the hold repair at global route.
# Here, on placement estimates, the top's link inputs got up to six hold buffers, which cost
# 270 ps at SS and missed setup by 12 ps, while sign-off read 72 ps of hold slack at FF on the
# same path (run r08).
if {[info exists ::env(PORT_HOLD_STAGE)] && $::env(PORT_HOLD_STAGE) eq "grt"} {
  set_false_path -hold -from [all_inputs]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -max_utilization $::env(MAX_UTILISATION)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILISATION) -skip_buffer_removal
legalise
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_clock_latencies core_clk
check_supplies
check_macros

write_db $::env(BUILD_DIR)/4_cts.odb
