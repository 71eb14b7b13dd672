read_db $::env(ODB)
set block [ord::get_db_block]

# PORT CONES
# A hold buffer lies on a port path when it is in the logic between a port and the first
# register, in either direction. Scan ports count too, since shift hold is repaired on them.
# Ports are grouped by bus, with the link number dropped.
proc port_group {name} {
  regsub {\[.*$} $name {} name
  regsub {^link_[0-9]+_} $name {link_N_} name
  return $name
}

set counts {}
set buffers {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set group [port_group [$term getName]]
  set queue [list $net]
  set seen {}
  set found 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match *DF* [$master getName]] || [string match ICG* [$master getName]]} {
        continue
      }
      set forward [expr {[$term getIoType] eq "INPUT"}]
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      if {[string match hold* [$inst getName]] && ![dict exists $buffers [$inst getName]]} {
        dict set buffers [$inst getName] $group
        incr found
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {CLOCK POWER GROUND}} {
          continue
        }
        if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
          lappend queue $next
        }
      }
    }
  }
  dict incr counts "[string tolower [$term getIoType]] $group" $found
}

set total 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr total
  }
}
set handle [open $::env(REPORT) w]
puts $handle "hold buffers in $::env(ODB): $total, on port paths: [dict size $buffers]"
foreach key [lsort [dict keys $counts]] {
  if {[dict get $counts $key]} {
    puts $handle [format "%-40s %6d" $key [dict get $counts $key]]
  }
}
close $handle
