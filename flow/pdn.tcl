source $::env(UBD_PLAN_DIR)/plan.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid
# The SRAM supply pins run upright on Metal4, so Metal5 stripes cross every macro.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE \
  -orient {R0 MX MY R180} -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0 \
  -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
pdngen -reset

# core Metal5 straps
# pdngen takes Metal5 in the core grid for the layer that joins the rails and
# reports every gap between the parallel straps as an unrepairable channel
# (PDN-0179). The straps are drawn here instead and joined by an existing grid.
# Each one lies on a rail of its own net, so the rail via stacks never cross
# the other net.
proc free_spans { low high blocked } {
  set spans [list [list $low $high]]
  foreach cut $blocked {
    lassign $cut cut_low cut_high
    set kept {}
    foreach span $spans {
      lassign $span start end
      if { $cut_high <= $start || $cut_low >= $end } {
        lappend kept $span
        continue
      }
      if { $cut_low > $start } {
        lappend kept [list $start $cut_low]
      }
      if { $cut_high < $end } {
        lappend kept [list $cut_high $end]
      }
    }
    set spans $kept
  }
  return $spans
}

set dbu [$block getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set keepout $::ubd_plan(keepout)
lassign $::ubd_plan(core) core_x1 core_y1 core_x2 core_y2
lassign $::ubd_plan(notch) notch_x1 notch_y1 notch_x2 notch_y2
set strap_width 2.0
set strap_pitch 75.6
set first_strap [expr $core_y1 + 7.56 - $strap_width / 2]

foreach net {VSS VDD} offset {0.0 3.78} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set y [expr $first_strap + $offset]} {$y + $strap_width < $core_y2} {set y [expr $y + $strap_pitch]} {
    set blocked {}
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set bbox [$inst getBBox]
      if { $y + $strap_width > [$bbox yMin] / double($dbu) - $keepout
           && $y < [$bbox yMax] / double($dbu) + $keepout } {
        lappend blocked [list [expr [$bbox xMin] / double($dbu) - $keepout] \
          [expr [$bbox xMax] / double($dbu) + $keepout]]
      }
    }
    if { $y + $strap_width > $notch_y1 - $keepout } {
      lappend blocked [list [expr $notch_x1 - $keepout] $notch_x2]
    }
    foreach span [free_spans $core_x1 $core_x2 $blocked] {
      lassign $span start end
      if { $end - $start >= 10.0 } {
        odb::dbSBox_create $swire $metal5 [expr round($start * $dbu)] [expr round($y * $dbu)] \
          [expr round($end * $dbu)] [expr round(($y + $strap_width) * $dbu)] STRIPE
      }
    }
  }
}

define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
