# Threshold swaps named by hand, in place on the repaired database: each cell keeps its place, its
# pins and its wires, since the flavours of a cell share one footprint. ECO_SWAPS lists, for each,
# the instance, the cell that it must be and the cell that it becomes; a name that is missing or a
# cell that differs stops the stage, so that a changed layout is not swapped blind.
source flow/stage.tcl
load_design $::env(BUILD_DIR)/5_3_eco.odb
set block [ord::get_db_block]
foreach {name from to} $::env(ECO_SWAPS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco swap: $name is not in the layout"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $from} {
    error "eco swap: $name is [$master getName], not $from"
  }
  set target [[ord::get_db] findMaster $to]
  if {$target eq "NULL"} {
    error "eco swap: no cell $to"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  set target_pins {}
  foreach mterm [$target getMTerms] {
    lappend target_pins [$mterm getName]
  }
  if {[$master getWidth] != [$target getWidth] || [$master getHeight] != [$target getHeight]
      || [lsort $pins] ne [lsort $target_pins]} {
    error "eco swap: $to has another footprint than $from"
  }
  $inst swapMaster $target
  puts "eco swap: $name $from to $to"
}
write_db $::env(BUILD_DIR)/5_3_eco.odb
