# A placed tile with six faults that the floorplan check must report: an inner bank turned
# to face the lanes, the clock pin moved to the north edge, one flop taken off its chain, every
# third logic cell swapped to its SLVT twin, the spares of one region removed and a spare flop
# clocked from behind a clock gate.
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

# Spare logic is dont_touch, and odb refuses to swap its master.
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem] && [incr index] % 3 == 0} {
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# SPARES
# Regions are cut as flow/spares.py cuts them, and every spare in the region with the most
# spares goes, with its tie net. Regions without logic get a spare too, and losing that one
# would break no rule.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set columns [expr {int(ceil(double([$core dx]) / (20.0 * $dbu)))}]
set lines [expr {int(ceil(double([$core dy]) / (20.0 * $dbu)))}]
proc region_of {inst} {
  global core columns lines
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
  return [list [expr {int($x * $columns / [$core dx])}] [expr {int($y * $lines / [$core dy])}]]
}

set counts {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z0-9]+_\d+$} [$inst getName]]} {
    dict incr counts [region_of $inst]
  }
}
set region ""
dict for {key count} $counts {
  if {$region eq "" || $count > [dict get $counts $region]} {
    set region $key
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z0-9]+_\d+$} [$inst getName]] || [region_of $inst] ne $region} {
    continue
  }
  if {[string match spare_tie_* [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    $net setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
odb::dbNet_destroy $net
puts "spares removed from region $region: $removed"

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_flop_* [$inst getName]]} {
    set flop $inst
    break
  }
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated

write_db build/msm_tile/floorplan_bad.odb
