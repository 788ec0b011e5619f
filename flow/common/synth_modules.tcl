yosys -import

# CELLS BY MODULE
# The flow's synthesis (flow/common/synth.tcl) flattens the design, so its
# netlist cannot say which unit a cell belongs to. This run maps the same RTL
# with the same libraries, flop mapping and ABC script, but keeps every module
# apart, and writes yosys's statistics of each module as JSON for
# flow/common/module_cells.py to add up. Nothing is optimized across a module
# boundary here, so the total is somewhat above the flat netlist's.

set top $::env(DESIGN_TOP)
set out $::env(MODULE_STAT)

set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $::env(LIBS_SS) {
  lappend liberty -liberty $lib
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

synth -top $top -noabc
opt -purge
splitnets
dfflibmap -liberty $::env(SEQ_LIB_SS) {*}$dont_use
opt
setundef -zero
set constraints [file join [file dirname $out] abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
abc -script $::env(ABC_SCRIPT) -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty {*}$dont_use
opt_clean -purge
tee -q -o $out stat -json -top $top
