# A placed tile with four faults that the floorplan check must report: an inner bank turned
# to face the lanes, the clock pin moved to the north edge, one flop taken off its chain and
# every third logic cell swapped to its SLVT twin.
read_db build/msm_tile/3_place.odb
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
    lappend banks $inst
  }
}
set bank [lindex $banks 0]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation {*}$location

set die [$block getDieArea]
set clock [$block findBTerm core_clk]
foreach pin [$clock getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $clock]
set x [expr {[$die xMax] / 2}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 300}] [expr {$x + 12}] [$die yMax]
$pin setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem] && [incr index] % 3 == 0} {
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

write_db build/msm_tile/floorplan_bad.odb
