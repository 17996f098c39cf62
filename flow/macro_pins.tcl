# Every signal pin of a macro gets a buffer of its own, fixed in the first
# row in front of the pin edge once the cells are placed globally. The placer
# puts the capture registers and input drivers where the rest of their logic
# pulls them, and the wires from the pins then broke the macros' output load
# and input slew limits (run r4: u_key_store_hi outputs at 71 fF for 64, an
# u_onu_table input at 0.597 ns for 0.595). Buffers fixed before global
# placement gave the placer another course (run r5: -3.5 ns at placement
# against -0.27).

source $::env(UBD_PLAN_DIR)/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr round($::ubd_plan(keepout) * $dbu)]
set max_shift [expr round(12.0 * $dbu)]
set output_master [$db findMaster sg13g2_buf_4]
set input_master [$db findMaster sg13g2_buf_2]

proc ubd_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc ubd_pin_name { iterm } {
  return [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
}

set buffers {}
set next_free [dict create]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
foreach macro_entry [lsort -integer -index 0 $macros] {
  set macro [lindex $macro_entry 1]
  set unit [lindex [split [$macro getName] .] 0]
  set bbox [$macro getBBox]

  # pins to buffer, tied inputs left out
  set items {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [string match *CLK [[$iterm getMTerm] getName]] } {
      continue
    }
    set kind output
    if { ![$iterm isOutputSignal] } {
      set kind input
      set driver [ubd_net_driver $net]
      if { $driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
    }
    lassign [$iterm getAvgXY] found x y
    lappend items [list $x $y $kind $net $iterm]
  }
  if { [llength $items] == 0 } {
    continue
  }

  # rows in front of the pin edge, nearest first
  set pin_y [lindex [lindex $items 0] 1]
  set below [expr {abs($pin_y - [$bbox yMin]) < abs($pin_y - [$bbox yMax])}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] <= [$bbox xMin] || [$row_box xMin] >= [$bbox xMax] } {
      continue
    }
    if { $below } {
      set distance [expr {[$bbox yMin] - [$row_box yMax]}]
    } else {
      set distance [expr {[$row_box yMin] - [$bbox yMax]}]
    }
    if { $distance >= $keepout && $distance < $keepout + 4 * [$row_box dy] } {
      lappend rows [list $distance $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if { [llength $rows] == 0 } {
    utl::error FLW 110 "no rows in front of the pins of [$macro getName]"
  }
  foreach entry $rows {
    set row [lindex $entry 1]
    if { ![dict exists $next_free [$row getName]] } {
      dict set next_free [$row getName] [[$row getBBox] xMin]
    }
  }

  # left to right, each in the nearest row with a free site close to its pins
  foreach item [lsort -integer -index 0 $items] {
    lassign $item x y kind net iterm
    if { $kind eq "output" } {
      set master $output_master
    } else {
      set master $input_master
    }
    set width [$master getWidth]
    set placed 0
    foreach entry $rows {
      set row [lindex $entry 1]
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set origin [$row_box xMin]
      set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
      set at [expr {max($want, [dict get $next_free [$row getName]])}]
      if { $at - $want > $max_shift || $at + $width > [$row_box xMax] } {
        continue
      }
      set placed 1
      break
    }
    if { !$placed } {
      utl::error FLW 111 "no free site near [$macro getName]/[[$iterm getMTerm] getName]"
    }
    dict set next_free [$row getName] [expr {$at + $width}]

    set pin [ubd_pin_name $iterm]
    set inst [odb::dbInst_create $block $master "$unit.pin_buffer_$pin"]
    set pin_net [odb::dbNet_create $block "$unit.pin_net_$pin"]
    $iterm disconnect
    $iterm connect $pin_net
    if { $kind eq "output" } {
      [$inst findITerm A] connect $pin_net
      [$inst findITerm X] connect $net
    } else {
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $pin_net
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $at [$row_box yMin]
    $inst setPlacementStatus FIRM
    $pin_net setDoNotTouch 1
    lappend buffers $inst
  }
}
global_connect

# no two buffers on one site
set boxes {}
foreach inst $buffers {
  set box [$inst getBBox]
  lappend boxes [list [$box yMin] [$box xMin] [$box xMax] [$inst getName]]
}
set last {}
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
  if { $last ne "" && [lindex $last 0] == [lindex $box 0] && [lindex $box 1] < [lindex $last 2] } {
    utl::error FLW 113 "[lindex $box 3] overlaps [lindex $last 3]"
  }
  set last $box
}
utl::info FLW 112 "[llength $buffers] macro pin buffers placed"
