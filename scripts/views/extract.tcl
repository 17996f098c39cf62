read_db $::env(VIEWS_ODB)

# cut resistances
# The flow's RC setup leaves the cuts in the database at a tenth of the kit's
# values (Via1 at 2 ohm for 20), so they are set from the kit's technology LEF
# before extraction.
set tech [ord::get_db_tech]
set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
while { [gets $lef line] >= 0 } {
  set line [string trim $line]
  if { [regexp {^LAYER\s+(\S+)} $line -> name] } {
    set layer [$tech findLayer $name]
  } elseif { $layer ne "NULL" && $layer ne "" && [$layer getType] eq "CUT"
             && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    $layer setResistance $ohms
  }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# corners
# Capacitance is scaled by 1.12 at the slow corner and by 0.88 at the fast
# one, as the ECO stage does.
set scale 1.0
foreach {corner factor} $::env(VIEWS_SPEF_SCALES) {
  set step [expr {$factor / $scale}]
  adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
  set scale $factor
  write_spef $::env(VIEWS_DIR)/$::env(VIEWS_TOP)_$corner.spef
}
