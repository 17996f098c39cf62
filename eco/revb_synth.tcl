# Area synthesis of a cut-point copy for the ECO: the flow's steps, with
# ABC mapping for area and no delay target, because the patch logic is
# copied from this netlist and every cell counts against the ECO's budget.
yosys -import

set libs $::env(UBD_SYNTH_LIBS)
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$libs
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top ubd_top {*}$::env(UBD_SYNTH_FILES)
setattr -unset init
hierarchy -check -top ubd_top
opt_clean -purge

# ABC copies logic across a kept net unless the net is cut into a port pair;
# eco/revb_cones.py joins each pair again
set scope {}
foreach instance $::env(UBD_SYNTH_CUT_INSTANCES) {
  lappend scope w:$instance.*
  if { [llength $scope] > 1 } {
    lappend scope %u
  }
}

# An early cut keeps the word-level passes from merging adders across a kept
# net (alumacc took a counter's kept sum into the sum after it).
set early [expr {[info exists ::env(UBD_SYNTH_CUT_EARLY)] && $::env(UBD_SYNTH_CUT_EARLY)}]
if { $early } {
  synth -flatten -run :coarse
  yosys proc
  flatten
  expose -cut {*}$scope a:keep %i
  synth -flatten -run coarse:fine
} else {
  synth -flatten -run :fine
}
synth -top ubd_top -run fine:
chformal -remove
delete t:\$print
renames -wire
opt -purge

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty [lindex $libs 0] {*}$dont_use
opt
setundef -zero
if { !$early } {
  expose -cut {*}$scope a:keep %i
}
abc -script $::env(UBD_SYNTH_ABC) -liberty $::env(UBD_SYNTH_MAP_LIB) {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
tee -o $::env(UBD_SYNTH_OUT).stat stat
write_verilog -nohex -nodec $::env(UBD_SYNTH_OUT)
