yosys -import

set top $::env(DESIGN)
set out $::env(BUILD_DIR)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty -lib $lib
}

# READ
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# ELABORATE
# A constant case table becomes a ROM, and merging the register on its address
# into the read port would move that register behind the table under a new name.
# -nordff keeps every register where the RTL has it.
hierarchy -check -top $top
synth -top $top -flatten -noabc -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Cells take the name of the register they drive, so that flops keep their RTL names.
yosys rename -wire -suffix _reg t:\$*dff* t:\$_*DFF* t:\$_SDFF*
opt -purge

# CLOCK GATES
# A register whose synchronous reset wins over its enable is written on either, so its enable
# first takes the reset in (dfflegalize turns it into a register that resets only when enabled).
# Identical enables are then merged, and every group of at least CLOCK_GATE_MIN_FLOPS registers
# that shares one enable gets an integrated clock gate. The gate's test enable is tied low here
# and joined to scan_en with the scan flops (flow/scan_swap.py).
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_SDFF_P??_} x -cell {$_SDFFCE_P???_} x
opt_merge
opt_clean
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero

# LOGIC
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraint_file -D $::env(CLOCK_PERIOD)

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# REPORTS
tee -o $out/synth_check.rpt check
set stat_args {}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
