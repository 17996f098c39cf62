# output port drivers at their pins
# Left to the placer, the buffers of m_axis_tdata stood up to 1.1 mm from
# their pins near the egress logic (release 1.1), and the port nets loaded
# them with up to 300 fF. Each output port's driver is fixed in the nearest
# row next to its pin, so the long wire is inside the block, where repair
# can buffer it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set max_shift [expr {round(30.0 * $dbu)}]
set next_free [dict create]
set moved 0

# sites already taken by fixed cells, by row
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
         [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin] } {
      dict lappend taken [$row getName] [list [$box xMin] [$box xMax]]
    }
  }
}

proc ubd_free_at { taken row at width } {
  set moved 1
  while { $moved } {
    set moved 0
    if { [dict exists $taken $row] } {
      foreach span [dict get $taken $row] {
        lassign $span low high
        if { $at < $high && $at + $width > $low } {
          set at $high
          set moved 1
        }
      }
    }
  }
  return $at
}

set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lappend ports [list $x $y [$driver getInst] [$bterm getName]]
}

foreach port [lsort -integer -index 1 [lsort -integer -index 0 $ports]] {
  lassign $port x y inst name
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] < $x - $max_shift || [$row_box xMin] > $x + $max_shift } {
      continue
    }
    set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
    if { $distance < 8 * [$row_box dy] } {
      lappend rows [list $distance $row]
    }
  }
  set placed 0
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set want [expr {min(max($x - $width / 2, $origin), [$row_box xMax] - $width)}]
    set want [expr {$origin + ($want - $origin) / $site_width * $site_width}]
    set free [expr {[dict exists $next_free [$row getName]] ? [dict get $next_free [$row getName]] : $origin}]
    set at [expr {max($want, $free)}]
    set at [ubd_free_at $taken [$row getName] $at $width]
    set at [expr {$origin + ($at - $origin + $site_width - 1) / $site_width * $site_width}]
    if { $at - $want > $max_shift || $at + $width > [$row_box xMax] } {
      continue
    }
    dict set next_free [$row getName] [expr {$at + $width}]
    dict lappend taken [$row getName] [list $at [expr {$at + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $at [$row_box yMin]
    $inst setPlacementStatus FIRM
    set placed 1
    incr moved
    break
  }
  if { !$placed } {
    utl::error FLW 141 "no free site near port $name"
  }
}
utl::info FLW 142 "$moved output port drivers placed at their pins"
