source flow/stage.tcl
load_design $::env(ODB)
read_sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# REGISTER GROUPS
# Port registers are those between a port and the first register, as sign-off's port skew rule
# reads them (clock, scan and test ports aside). Gated registers have a clock gate on their path.
proc gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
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

proc cone {nets forward} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match ICG* $master]
          || !($forward ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
        continue
      }
      if {[string match *DF* $master]} {
        if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] ne "CLOCK" && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

set inputs {}
set outputs {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {CLOCK POWER GROUND}
      || [string match scan_* $name] || [string match test_* $name]} {
    continue
  }
  if {[$term getIoType] eq "INPUT"} {
    lappend inputs [$term getNet]
  } else {
    lappend outputs [$term getNet]
  }
}
set receive [cone $inputs 1]
set send [cone $outputs 0]

# SPREAD
# Each register's arrival against the mean of all, at both corners, as the port budgets read it
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set rows {}
foreach corner {slow fast} {
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners $corner]}]
  }
  set mean($corner) [expr {$sum / [dict size $latencies] * 1e12}]
}
dict for {pin corners} $latencies {
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  set groups [list all [expr {[gated $iterm] ? "gated" : "ungated"}]]
  if {[dict exists $receive $name]} {
    lappend groups receive port
  }
  if {[dict exists $send $name]} {
    lappend groups send port
  }
  foreach group [lsort -unique $groups] {
    foreach corner {slow fast} {
      dict lappend offsets($corner) $group [expr {[dict get $corners $corner] * 1e12 - $mean($corner)}]
    }
  }
}

set handle [open $::env(REPORT) w]
puts $handle [format "core_clk registers' mean: %.1f ps at SS, %.1f ps at FF" $mean(slow) $mean(fast)]
puts $handle [format "%-8s %6s  %-41s  %-41s" group count "SS: mean min p5 p95 max, beyond 44.4 ps" "FF: mean min p5 p95 max, beyond 44.4 ps"]
foreach group {all gated ungated port receive send} {
  if {![dict exists $offsets(slow) $group]} {
    continue
  }
  set line [format "%-8s %6d" $group [llength [dict get $offsets(slow) $group]]]
  foreach corner {slow fast} {
    set values [lsort -real [dict get $offsets($corner) $group]]
    set count [llength $values]
    set beyond 0
    foreach value $values {
      if {abs($value) > 44.4} {
        incr beyond
      }
    }
    append line [format "  %6.1f %6.1f %6.1f %6.1f %6.1f %6d    " [expr {[tcl::mathop::+ {*}$values] / $count}] \
      [lindex $values 0] [lindex $values [expr {int(0.05 * ($count - 1))}]] \
      [lindex $values [expr {int(0.95 * ($count - 1))}]] [lindex $values end] $beyond]
  }
  puts $handle $line
}
close $handle
