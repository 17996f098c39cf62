source $::env(UBD_PLAN_DIR)/plan.tcl

# keep-out around macros
cut_rows -halo_width_x $::ubd_plan(keepout) -halo_width_y $::ubd_plan(keepout)

# no rows in the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr round([lindex $::ubd_plan(notch) 0] * $dbu)]
set notch_y [expr round([lindex $::ubd_plan(notch) 1] * $dbu)]
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if { [$bbox yMax] <= $notch_y || [$bbox xMax] <= $notch_x } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x [$bbox xMin]
  set y [$bbox yMin]
  set sites [expr ($notch_x - $x) / $site_width]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
  }
}
