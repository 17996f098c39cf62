read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# notch
# The notch is the hard placement blockage at the die's north-east corner.
# The floorplan also obstructs it on every layer to keep the block's router
# out. Those obstructions are dropped in this session only, so that the chip
# can place and route the receiver there.
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
    set notch $box
  }
}
if { $notch ne "" } {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMin] >= [$notch xMin] && [$box yMin] >= [$notch yMin] } {
      odb::dbObstruction_destroy $obstruction
    }
  }
}

# Obstructions follow the drawn shapes, so that the notch stays free. A
# whole-layer abstract (-bloat_occupied_layers) would cover it.
set lef $::env(VIEWS_OUT)
write_abstract_lef $lef

# outline
# OVERLAP gives placers the L, since SIZE can only give the box.
proc microns { value } {
  upvar dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set outline {}
if { $notch ne "" } {
  lappend outline [list [$die xMin] [$die yMin] [$die xMax] [$notch yMin]]
  lappend outline [list [$die xMin] [$notch yMin] [$notch xMin] [$die yMax]]
} else {
  lappend outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
set overlap "    LAYER OVERLAP ;\n"
foreach rect $outline {
  append overlap "     RECT  [join [lmap value $rect { microns $value }] { }] ;\n"
}

set file [open $lef]
set text [read $file]
close $file
set top [$block getName]
if { [regexp {\n  OBS\n} $text] } {
  regsub "\n  END\nEND $top\n" $text "\n$overlap  END\nEND $top\n" text
} else {
  regsub "\nEND $top\n" $text "\n  OBS\n$overlap  END\nEND $top\n" text
}
set text "# written by make views (flow/views.mk) from $::env(VIEWS_ODB)\n$text"
set file [open $lef w]
puts -nonewline $file $text
close $file
