yosys -import

set top $::env(DESIGN_NAME)
set out $::env(STAGE_DIR)
set files [exec python3 flow/scripts/design_files.py $::env(DESIGN_JSON) files]

# LIBERTY
# Every Vt flavour of the slow corner goes to ABC, so that it can trade speed for leakage per gate.
set libs [concat $::env(SYNTH_LIB_FILES) $::env(SYNTH_MACRO_LIB_FILES)]
set lib_args {}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# READ
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach module [concat $::env(SYNTH_MACROS) $::env(SYNTH_BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}

read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $top

# COARSE
synth -top $top -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire
opt_clean -purge

# FLOPS
# Only flops with a scan twin may be mapped, so DFFHQx4 and DFFLQx4 are barred in the platform's list.
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use_args
opt
setundef -zero

# COMBINATIONAL MAPPING
set constraints [file join $out abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_DELAY_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o [file join $out check.txt] check
tee -o [file join $out stat.txt] stat {*}$lib_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec -noattr [file join $out $top.v]
if {[llength $::env(SYNTH_BLACKBOXES)]} {
  exec python3 flow/scripts/strip_parameters.py [file join $out $top.v] {*}$::env(SYNTH_BLACKBOXES)
}
