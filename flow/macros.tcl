source $::env(UBD_PLAN_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by wrapper name
set placed {}
foreach site $::ubd_plan(macros) {
  lassign $site wrapper master x y orient
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 104 "no macro under $wrapper in the netlist"
  }
  if { [llength $found] > 1 } {
    utl::error FLW 101 "expected one macro under $wrapper, found [llength $found]"
  }
  set inst [lindex $found 0]
  if { [[$inst getMaster] getName] ne $master } {
    utl::error FLW 102 "$wrapper holds [[$inst getMaster] getName], the plan has $master"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0 } {
    utl::error FLW 103 "macro [$inst getName] has no site in the floorplan"
  }
}

# macro channels
# Soft blockages keep the global placer from filling the channels, which
# otherwise overflow at their mouths in global routing.
foreach region $::ubd_plan(soft_blockages) {
  lassign $region x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr round($x1 * $dbu)] [expr round($y1 * $dbu)] \
    [expr round($x2 * $dbu)] [expr round($y2 * $dbu)]]
  $blockage setSoft
}
