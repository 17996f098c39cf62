source $::env(UBD_PLAN_DIR)/plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign $::ubd_plan(notch) notch_x1 notch_y1 notch_x2 notch_y2

# notch, kept free of cells and wires for the burst-mode receiver
odb::dbBlockage_create $block \
  [expr round($notch_x1 * $dbu)] [expr round($notch_y1 * $dbu)] \
  [expr round($notch_x2 * $dbu)] [expr round($notch_y2 * $dbu)]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr round($notch_x1 * $dbu)] [expr round($notch_y1 * $dbu)] \
    [expr round($notch_x2 * $dbu)] [expr round($notch_y2 * $dbu)]
}

# scan flops
# scan_replace crashes once the power grid exists, so it runs here.
scan_replace
