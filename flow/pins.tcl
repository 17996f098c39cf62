source $::env(UBD_PLAN_DIR)/plan.tcl

set block [ord::get_db_block]

# ports by interface
set groups [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} base
  set owner ""
  dict for {interface patterns} $::ubd_plan(interfaces) {
    foreach pattern $patterns {
      if { $owner eq "" && [string match $pattern $base] } {
        set owner $interface
      }
    }
  }
  if { $owner eq "" } {
    utl::error FLW 110 "port $name belongs to no interface of the floorplan"
  }
  dict lappend groups $owner $name
}

# release 1.1's pin places
# The chip keeps release 1.1's abstract, so every pin goes back to its place
# there, whatever the placer would choose for the new netlist. Region
# constraints on pins that are placed already crash the pin placer.
if { [info exists ::env(UBD_PIN_PLACES)] && $::env(UBD_PIN_PLACES) ne "" } {
  source $::env(UBD_PIN_PLACES)
  return
}

# PHY words on the notch floor
# The notch floor lies inside the die box, where place_pins can't reach, so
# these pins get evenly spaced Metal2 sites just below it.
lassign [dict get $::ubd_plan(pins) phy] edge phy_x1 phy_x2
set phy_pins [lsort -dictionary [dict get $groups phy]]
set pitch [expr ($phy_x2 - $phy_x1) / ([llength $phy_pins] - 1)]
set floor_y [lindex $::ubd_plan(notch) 1]
set index 0
foreach name $phy_pins {
  set x [expr round(($phy_x1 + $index * $pitch) / 0.48) * 0.48]
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr $floor_y - 0.5]] \
    -pin_size {0.24 1.0}
  incr index
}

# edge pins
foreach interface {clock grant egress apb scan} {
  lassign [dict get $::ubd_plan(pins) $interface] edge low high
  set_io_pin_constraint -pin_names [dict get $groups $interface] \
    -region $edge:[format %.2f $low]-[format %.2f $high]
}

