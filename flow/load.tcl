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
  set_wire_rc -clock -layer M5
  set_thread_count $::env(NUM_THREADS)
}

# FLOW CHECKS
# A stage stops on an unconstrained endpoint or port, an illegal macro or an open supply pin.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -generated_clocks -loops > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[regexp {There (is|are) \d+ [^\n]*} $text problem]} {
    error "constraints: $problem (see $report)"
  }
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
