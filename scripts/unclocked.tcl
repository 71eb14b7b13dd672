# A register is clocked when a clock reaches its clock pin with the edge that its clock-to-output
# arc starts from. One without, or without such an arc, is returned, since nothing would time it.
proc unclocked_registers {} {
  sta::worst_slack_cmd max
  set unclocked {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set active {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        foreach arc [$edge timing_arcs] {
          lappend active [$arc from_edge_name]
        }
      }
    }
    $edges finish
    set clocked 0
    foreach transition [lsort -unique $active] {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
          set clocked 1
        }
      }
      $paths finish
    }
    if {!$clocked} {
      lappend unclocked [get_full_name $pin]
    }
  }
  return $unclocked
}
