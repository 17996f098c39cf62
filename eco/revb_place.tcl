# Placement procedures of revision B's ECO (eco/revb_eco.tcl) and of its
# setup fix on the routed level (eco/revb_fix.tcl)

# legalizes the cells that are new or have another master, every other cell
# locked; with all_old set, the old cells of another master are locked too
# (patch_fit_in_place has made room for each where it stands), except the
# cells named in movers
proc patch_legalize { block start_cells start_masters {all_old 0} {movers {}} } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $start_masters $name]
         && ($all_old || [dict get $start_masters $name] eq [[$inst getMaster] getName])
         && [lsearch -exact $movers $name] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Each old cell that the repair gave another master keeps its place: a cell
# that the legalizer moves counts against the goal, and the 59 cells moved by
# B2's ECO of the scripts at 733081e were all resized cells. The largest size
# of its family, from its start master up to the repair's, whose outline fits
# in its row where it stands is kept, beside the old cells and the sizes
# already kept; new cells move out of its way. The most critical cells go
# first. Returns the cells that took a smaller size than the repair's. With
# clamp at 0, a cell that does not fit at the repair's size keeps it, to be
# moved by the legalizer, and the cells so left are returned.
proc patch_fit_in_place { block start_cells start_masters {clamp 1} } {
  set db [ord::get_db]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set used [dict create]
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_masters $name] || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [dict get $start_cells $name] x y
    set master [$db findMaster [dict get $start_masters $name]]
    dict lappend used $y [list $x [expr {$x + [$master getWidth]}] $name]
    if { [dict get $start_masters $name] ne [[$inst getMaster] getName] } {
      set slack 1e9
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
          set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
      }
      lappend resized [list $slack $inst]
    }
  }
  set families [dict create]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(.*)_([0-9]+)$} [$master getName] -> family size] } {
        dict lappend families $family [list [$master getWidth] $master]
      }
    }
  }
  set smaller {}
  foreach entry [lsort -real -index 0 $resized] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    lassign [dict get $start_cells $name] x y
    set chosen [$inst getMaster]
    set start [$db findMaster [dict get $start_masters $name]]
    regexp {^(.*)_([0-9]+)$} [$chosen getName] -> family size
    set fit $start
    foreach candidate [lsort -integer -decreasing -index 0 [dict get $families $family]] {
      lassign $candidate width master
      if { $width > [$chosen getWidth] || $width < [$start getWidth] } {
        continue
      }
      set right [expr {$x + $width}]
      set inside 0
      foreach span [dict get $rows $y] {
        if { $x >= [lindex $span 0] && $right <= [lindex $span 1] } {
          set inside 1
        }
      }
      set clear $inside
      foreach cell [dict get $used $y] {
        lassign $cell left end other
        if { $other ne $name && $left < $right && $end > $x } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set fit $master
        break
      }
    }
    if { !$clamp && $fit ne $chosen } {
      lappend smaller $inst
      continue
    }
    if { $fit ne $chosen } {
      # a cell held in an earlier round is held again after its new size
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $fit
      $inst setDoNotTouch $held
      lappend smaller $inst
    }
    dict lappend used $y [list $x [expr {$x + [$fit getWidth]}] $name]
  }
  if { $clamp } {
    utl::info FLW 154 "[llength $resized] resized old cells keep their place, [llength $smaller] of them at a smaller size than the repair's"
  } else {
    utl::info FLW 157 "[llength $resized] resized old cells, [llength $smaller] of them too large to keep their place"
  }
  return $smaller
}
