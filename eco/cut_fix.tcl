set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $::env(SCRIPTS_DIR)/load.tcl
set sdc_file 6_final.sdc
if { ![file exists $::env(RESULTS_DIR)/$sdc_file] } {
  set sdc_file 6_1_fill.sdc
}
load_design 6_final.odb $sdc_file
set_propagated_clock [all_clocks]

set out_dir $::env(UBD_FIX_RESULTS)
file mkdir $out_dir
set block [ord::get_db_block]

proc fix_timing { label } {
  puts "--- $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# net -> its pins and their cells' places
proc fix_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set key {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend key "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend key [$bterm getName]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

proc fix_route_count { report } {
  set violations 0
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
  }
  close $file
  return $violations
}

remove_fillers
# The placement estimate serves only the nets whose cells the sizing changes:
# with no estimate loaded, the resizer stops with signal 11 on its first move.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(UBD_FIX_PARASITICS)/${corner}_*.spef]
  if { [llength $spef] != 1 } {
    utl::error FLW 190 "no sign-off parasitics for corner $corner in $::env(UBD_FIX_PARASITICS)"
  }
  read_spef -corner $corner [lindex $spef 0]
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
fix_timing "routed level, sign-off's parasitics"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set nets_before [fix_net_pins $block]

# The global router follows the changes from here (as in flow/eco_fix.tcl):
# without it, the first resize stops OpenROAD with signal 11 in the router's
# callback.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Sizing only. Clock buffers and the tree stay as they are.
# The detailed router takes some of the patch's nets round the keystream
# scheduler, where the ECO timed them from placement (A1's development level
# read -0.130 ns at sign-off against +0.202 ns in the ECO), so the paths are
# sized against sign-off's extraction of the routed level.
foreach inst [$block getInsts] {
  if { [string match "clkbuf_*" [$inst getName]] || [string match "clkload*" [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin $::env(UBD_FIX_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    utl::error FLW 191 "the sizing added $name"
  }
  if { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend resized $inst
    utl::info FLW 192 "$name: [dict get $masters $name] to [[$inst getMaster] getName]"
  }
}
if { [llength [$block getInsts]] != [dict size $masters] } {
  utl::error FLW 193 "the sizing removed cells"
}

# only the resized cells move, to the nearest free sites
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set released {}
foreach inst $resized {
  if { [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
    lappend released $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $released {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
set moved 0
foreach inst $resized {
  if { [dict get $places [$inst getName]] ne [$inst getLocation] } {
    incr moved
  }
}
utl::info FLW 194 "cells_resized [llength $resized], cells_moved $moved"

# The changed nets lose their wires and get new guides; every other net keeps
# its wires and guides.
set changed {}
dict for {name pins} [fix_net_pins $block] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    lappend changed $name
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 195 "nets_rerouted [llength $changed]"
fix_timing "after the sizing, before the route"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# A gap in the diode names would make repair_antennas reuse a name (see
# eco/revb_eco.tcl); this stage removes no cell, so a gap is an error.
set last_diode 0
set diodes 0
foreach inst [$block getInsts] {
  if { [regexp {^ANTENNA_(\d+)$} [$inst getName] -> index] } {
    set last_diode [expr {max($last_diode, $index)}]
    incr diodes
  }
}
if { $diodes != $last_diode } {
  utl::error FLW 196 "$diodes diodes named up to ANTENNA_$last_diode: names have gaps"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/cut_fix_congestion.rpt
set missing {}
foreach name $changed {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 197 "[llength $missing] changed nets have no global route: [lrange $missing 0 19]"
}

set report $::env(REPORTS_DIR)/cut_fix_route_drc.rpt
detailed_route -output_drc $report -verbose 1
set violations [fix_route_count $report]
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $report -verbose 1
  set violations [fix_route_count $report]
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/cut_fix_antenna.log

set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
  }
}
utl::info FLW 198 "router violations $violations, [llength $unrouted] nets without wires, [expr {[llength [$block getInsts]] - [dict size $masters]}] antenna diodes added"
if { [llength $unrouted] > 0 || $violations > 0 } {
  utl::error FLW 199 "[llength $unrouted] nets without wires ([lrange $unrouted 0 9]) and $violations router violations"
}

filler_placement $::env(FILL_CELLS)
source $flow_dir/connect.tcl

orfs_write_db $out_dir/6_1_fill.odb
write_sdc $out_dir/6_1_fill.sdc
