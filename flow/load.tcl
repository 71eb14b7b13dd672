# Every stage after the first reads the previous database, the Liberty of both corners and
# the parasitic estimates in the same way.
proc load_design {odb} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  # The fast libraries have a few arcs more than the slow ones.
  suppress_message STA 1111
  read_db $odb

  # Setup is judged at the slow corner and hold at both. The bank macros have a typical view only.
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }

  source $::env(PLATFORM_DIR)/setRC.tcl

  # Layer RC fitted to extraction on the routed tile (wire length by layer against extracted
  # net capacitance, and two-pin net resistance). The platform's values put M3 capacitance 9%
  # low and M2 to M4 resistance 13 to 50% high, so the global-route estimate read two-pin
  # resistance 9 to 13% above extraction on nets of 1 to 10 fF.
  set_layer_rc -layer M2 -resistance 0.0302 -capacitance 0.1717
  set_layer_rc -layer M3 -resistance 0.0314 -capacitance 0.1688
  set_layer_rc -layer M4 -resistance 0.0180 -capacitance 0.1872
  set_layer_rc -layer M5 -resistance 0.0187 -capacitance 0.1713
  set_layer_rc -layer M6 -resistance 0.0116 -capacitance 0.1745
  set_wire_rc -clock -layer M5
  set_thread_count $::env(NUM_THREADS)
}

# FLOW CHECKS
# A stage stops on an unconstrained endpoint or port, an illegal macro or an open supply pin.
# An endpoint fed only by a tie cell has no timing path to constrain, so it is listed in the
# report instead (reserved register bits, command fields that the program never sets).
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -generated_clocks -loops > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle

  set problems {}
  set tied {}
  set listing 0
  foreach line $lines {
    if {[regexp {There (is|are) \d+ unconstrained endpoints?} $line]} {
      set listing 1
    } elseif {[regexp {There (is|are) \d+ [^\n]*} $line problem]} {
      set listing 0
      lappend problems $problem
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set tie [tie_source $name]
      if {$tie eq ""} {
        lappend problems "unconstrained endpoint $name"
      } else {
        lappend tied "$name $tie"
      }
    }
  }

  set handle [open $report a]
  puts $handle "Endpoints driven only by a tie cell (no timing path): [llength $tied]"
  foreach line $tied {
    puts $handle "  $line"
  }
  close $handle
  if {[llength $problems]} {
    error "constraints: [lindex $problems 0], [llength $problems] in all (see $report)"
  }
}

# The tie cell that drives a port or pin, past any buffers and inverters, or empty.
proc tie_source {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    # The database keeps the netlist's escaped brackets in instance names, so the pin is
    # found through the timer.
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      return ""
    }
    set term [sta::sta_to_db_pin [lindex $pins 0]]
  }
  set net [$term getNet]
  while {$net ne "NULL"} {
    set inputs {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return [[$driver getMaster] getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] is not fixed inside the die"
    }
    foreach other $macros {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
          && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lindex $open 0]"
  }
}
