# The platform's Liberty has timing groups on output ports, which sta reports at every one.
suppress_msg 1212
set out $::env(PROFILE_DIR)

# DESIGN
foreach lib $::env(PROFILE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PROFILE_NETLIST)
link_design $::env(PROFILE_LEVEL)
read_sdc $::env(PROFILE_SDC)
if {$::env(PROFILE_SPEF) ne ""} {
  read_spef $::env(PROFILE_SPEF)
}

# CLOCK PINS BEFORE THE TREE
# Without a clock tree one pin drives a whole clock domain, sta derives slews of nanoseconds at
# the clock pins and caps their activity at one transition per slew. Those pins get the slew
# of a built tree instead.
if {$::env(PROFILE_CLOCK_SLEW) ne ""} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  set banks [get_cells -quiet -filter "ref_name == fakeram_256x64"]
  set_assigned_transition $::env(PROFILE_CLOCK_SLEW) [concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"] \
    [get_pins -quiet -of_objects $banks -filter "lib_pin_name == clk"]]
}
read_saif -scope $::env(PROFILE_SCOPE) $::env(PROFILE_SAIF)

# MACROS
# sta carries activity forward from inputs and register outputs, never from a macro's outputs, so
# the read data of the banks would get none. The macros' own power comes from this pass, and
# every other cell's from a second pass with the banks as black boxes.
if {$::env(PROFILE_PASS) eq "macros"} {
  set macros [get_cells -filter "ref_name == fakeram_256x64"]
  report_power -digits 4 -instances $macros -format json > $out/macros.json
  exit
}

# GROUPS AND CELLS
# The tiles of the top and the boxed banks have no Liberty, and are kept out of every cell query.
report_power -digits 4
report_power -digits 4 -format json > $out/groups.json
set cells [get_cells -filter "ref_name != msm_tile && ref_name != fakeram_256x64_box"]
report_power -digits 4 -instances $cells -format json > $out/instances.json

# ACTIVITY COVERAGE
# A pin is covered when its activity comes from the run, from its clock or from a constant. The
# activity that sta uses at each pin from the run is listed, to be held against the run's own.
set covered 0
set pins 0
set listing [open $out/activity.txt w]
foreach pin [get_pins -of_objects $cells] {
  if {[get_property $pin direction] eq "internal"} {
    continue
  }
  incr pins
  set activity [get_property $pin activity]
  if {[lindex $activity 2] in {saif clock constant}} {
    incr covered
  }
  if {[lindex $activity 2] eq "saif"} {
    puts $listing "[get_full_name $pin] [lindex $activity 0]"
  }
}
close $listing
puts "coverage $covered $pins"

# CLOCK PINS
# With every other pin of a flop held still at its own duty, what a flop still draws is the
# internal power of its clock pin. Every duty is read before any activity is set, since each
# setting makes sta propagate the activities again at the next read.
set flops {}
foreach pattern {SDF* DFF* DHL* DLL* ASYNC*} {
  set flops [concat $flops [get_cells -quiet -filter "ref_name =~ $pattern"]]
}
set held {}
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    if {[get_property $pin direction] ne "internal" && [get_property $pin lib_pin_name] ne "CLK"} {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
report_power -digits 4 -instances $flops -format json > $out/clock_pins.json
