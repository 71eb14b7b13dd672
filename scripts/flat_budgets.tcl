set flat_setup_only 1
source scripts/flat_timing.tcl
# The clock arrival procedures that sign-off gives SDCs (/opt/signoff/sdc.tcl), which the hand-off's SDC doesn't read.
source /opt/signoff/sdc.tcl

# INTERFACES
# The rows of the tile's port budget table, each with its direction and the tile's port names.
set interfaces {
  {station write} input {wr0_valid wr0_addr wr0_data wr1_valid wr1_addr wr1_data}
  {station read request} input {rd0_valid rd0_addr rd1_valid rd1_addr}
  {station read data} output {rd0_data rd0_data_valid rd1_data rd1_data_valid}
  {pass command} input {cmd_valid cmd_kind cmd_level cmd_axis cmd_acc cmd_nxw cmd_ny cmd_nz
    cmd_src cmd_dst cmd_ghost_lo cmd_ghost_hi cmd_ghost_stride cmd_abort}
  {pass done} output {cmd_done_conv cmd_done_stream}
  {coefficient load} input {cfg_valid cfg_addr cfg_data}
  {BIST start} input {bist_start}
  {BIST result} output {bist_done bist_fail_any bist_fail_map bist_fail_bank bist_fail_addr bist_fail_bit}
  reset input {core_rst_n}
  scan input {scan_en scan_in}
  scan output {scan_out}
}
set period [get_property [get_clocks core_clk] period]
set limit(input) 400.0
set limit(output) [expr {$period - 400.0}]
# The tile's constraints give its scan inputs 700 ps outside, since scan data is taken only in
# shift and the top's scan inputs arrive behind their port's own 355 ps.
set interface_limit(scan,input) 700.0

# TILE CLOCK REFERENCE
# Each instance counts from the mean clock arrival at its own registers, taken as the tile's
# sign-off takes it (midway between early and late, banks left out as macros). The top's own
# mean is listed beside them.
proc mean_arrival {registers prefix} {
  set times {}
  dict for {pin corners} $registers {
    if {[string match $prefix [get_full_name $pin]]} {
      lappend times [lindex [dict values $corners] 0]
    }
  }
  if {![llength $times]} {
    error "flat budgets: no register of $prefix on core_clk"
  }
  return [list [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [llength $times]]
}

set registers [dict get [::clock_arrival::latencies fakeram_256x64] core_clk]
foreach tile $tiles {
  set name [get_full_name $tile]
  lassign [mean_arrival $registers $name/*] mean($name) count
  lappend references "$name [format %.1f $mean($name)] ps over $count registers"
}
lassign [mean_arrival [dict filter $registers script {pin corners} {
  expr {![string match u_tile* [get_full_name $pin]]}
}] *] top count
lappend references "msm_engine [format %.1f $top] ps over $count registers of its own"

# ARRIVALS AT THE TILE PINS
# A hierarchical pin has no timing vertex, so each pin is read at the cell on its net inside
# the tile (the input buffer or a hold buffer, the output buffer). The tile's short wire
# between that cell and the pin is left out.
proc pin_arrivals {pin direction} {
  set leaves [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] -filter "direction == $direction"]
  set found {}
  foreach leaf $leaves {
    foreach side {max min} {
      foreach edge {rise fall} {
        set paths [[lindex [$leaf vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ \S+ core_clk [v^] } [$path tag]]} {
            lappend found $side [sta::time_sta_ui [$path arrival]]
          }
        }
        $paths finish
      }
    }
  }
  return [list [llength $leaves] $found]
}

# BUDGET USE
set failed 0
set counted 0
set table [open $report_dir/budget_use.txt w]
puts $table "# $mode $corner, core_clk period [format %.1f $period] ps, mean clock arrival at the registers:"
foreach line $references {
  puts $table "# $line"
}
puts $table [format "%-22s %-6s %5s %5s %9s %9s %6s %13s %10s" interface dir pins timed \
  max_ps budget_ps use_% worst_tile min_ps]
foreach {interface direction ports} $interfaces {
  set count 0
  set timed 0
  set worst {}
  set hold {}
  foreach tile $tiles {
    set name [get_full_name $tile]
    foreach port $ports {
      set pins [get_pins -quiet -filter "direction == $direction" [list $name/$port $name/$port\[*\]]]
      if {![llength $pins]} {
        puts $table "FAIL $interface: no $direction pin $name/$port"
        set failed 1
      }
      foreach pin $pins {
        incr count
        lassign [pin_arrivals $pin $direction] leaves arrivals
        if {$leaves == 0} {
          puts $table "FAIL $interface: [get_full_name $pin] reaches no cell inside the tile"
          set failed 1
        }
        if {[llength $arrivals]} {
          incr timed
        }
        foreach {side time} $arrivals {
          set time [expr {$time - $mean($name)}]
          if {$side eq "max" && ($worst eq {} || $time > [lindex $worst 0])} {
            set worst [list $time $name]
          }
          if {$side eq "min" && ($hold eq {} || $time < $hold)} {
            set hold $time
          }
        }
      }
    }
  }
  incr counted $count
  if {$worst eq {} || $hold eq {}} {
    puts $table "FAIL $interface $direction: no arrival from core_clk at any of its $count pins"
    set failed 1
    continue
  }
  lassign $worst time instance
  set budget $limit($direction)
  if {[info exists interface_limit($interface,$direction)]} {
    set budget $interface_limit($interface,$direction)
  }
  set use [expr {100.0 * $time / $budget}]
  puts $table [format "%-22s %-6s %5d %5d %9.1f %9.1f %6.1f %13s %10.1f" $interface $direction \
    $count $timed $time $budget $use $instance $hold]
  if {$time > $budget} {
    puts $table "FAIL $interface $direction: $instance arrives [format %.1f $time] ps after its mean clock, over [format %.1f $budget]"
    set failed 1
  }
  if {$hold < 0} {
    puts $table "FAIL $interface $direction: an arrival [format %.1f [expr {-$hold}]] ps before its mean clock"
    set failed 1
  }
}
set listed 0
foreach tile $tiles {
  incr listed [llength [get_pins -of_objects $tile -filter "name != core_clk"]]
}
if {$counted != $listed} {
  puts $table "FAIL $counted tile pins in the interfaces, $listed on the instances"
  set failed 1
}

# UNCLOCKED REGISTERS
puts $table "# unclocked registers [llength $unclocked]"
if {[llength $unclocked]} {
  puts $table "FAIL [llength $unclocked] registers without a clock, first [lindex $unclocked 0]"
  set failed 1
}
puts $table [expr {$failed ? "FAIL" : "PASS"}]
close $table
exit $failed
