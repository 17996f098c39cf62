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

# signal-layer obstructions from the floorplan
# Drawn obstructions change with every route (release 1.1's A1 and B1 differ
# in 1,316 rectangles), so Metal1 to Metal5 are obstructed over the L-shaped
# core instead, and the abstract is the same for every revision on one
# floorplan. On Metal2 the obstruction stops 1 um short of the PHY pins on the
# notch floor.
set core [$block getCoreArea]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set notch_y [expr {$notch eq "" ? [$core yMax] : [$notch yMin]}]
set notch_x [expr {$notch eq "" ? [$core xMax] : [$notch xMin]}]
set inner_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
           [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] } {
        lappend inner_pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set gap [expr {round(1.0 * $dbu)}]
set floorplan_obs {}
foreach layer $signal_layers {
  set south [list [$core xMin] [$core yMin] [$core xMax] $notch_y]
  set rects [list [list [$core xMin] $notch_y $notch_x [$core yMax]]]
  set pins [lsearch -all -inline -index 0 $inner_pins $layer]
  if { [llength $pins] } {
    set low [tcl::mathfunc::min {*}[lmap pin $pins { expr {[lindex $pin 1] - $gap} }]]
    set bottom [tcl::mathfunc::min {*}[lmap pin $pins { expr {[lindex $pin 2] - $gap} }]]
    set high [tcl::mathfunc::max {*}[lmap pin $pins { expr {[lindex $pin 3] + $gap} }]]
    lappend rects [list [$core xMin] [$core yMin] [$core xMax] $bottom]
    lappend rects [list [$core xMin] $bottom $low $notch_y]
    if { $high < [$core xMax] } {
      lappend rects [list $high $bottom [$core xMax] $notch_y]
    }
  } else {
    lappend rects $south
  }
  dict set floorplan_obs $layer $rects
}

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

# drawn signal-layer obstructions out, the floorplan's in
set kept {}
set layer ""
set in_obs 0
foreach line [split $text "\n"] {
  if { $line eq "  OBS" } {
    set in_obs 1
  } elseif { $in_obs && $line eq "  END" } {
    set in_obs 0
  }
  if { $in_obs && [regexp {^    LAYER (\S+) ;} $line -> layer] } {
    if { $layer in $signal_layers } {
      continue
    }
  } elseif { $in_obs && $layer in $signal_layers && [regexp {^\s+RECT} $line] } {
    continue
  }
  lappend kept $line
}
set text [join $kept "\n"]
set signal_obs ""
foreach layer $signal_layers {
  append signal_obs "    LAYER $layer ;\n"
  foreach rect [dict get $floorplan_obs $layer] {
    append signal_obs "     RECT  [join [lmap value $rect { microns $value }] { }] ;\n"
  }
}
set overlap "$signal_obs$overlap"
if { [regexp {\n  OBS\n} $text] } {
  regsub "\n  END\nEND $top\n" $text "\n$overlap  END\nEND $top\n" text
} else {
  regsub "\nEND $top\n" $text "\n  OBS\n$overlap  END\nEND $top\n" text
}
set text "# written by make views (flow/views.mk) from $::env(VIEWS_ODB)\n$text"
set file [open $lef w]
puts -nonewline $file $text
close $file
