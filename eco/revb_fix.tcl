# setup fix of revision B's routed ECO level, from sign-off's extraction of it
# (runs/b2_eco_rounds.rst); the patch's nets were timed from placement, and the
# router took some of them further
#
# UBD_FIX_RESULTS         folder of the fixed variant
# UBD_FIX_PARASITICS      sign-off's SPEF folder of the level, one file a corner
# UBD_FIX_SDC             sign-off's constraints of the function mode
# UBD_FIX_START_DEF       revision A's DEF, whose cells count when they move
# UBD_FIX_SETUP_NS        paths under this slack are looked at, ns
# UBD_FIX_BUFFER_SLEW_NS  output slew over which a driver on them is buffered, ns

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $::env(SCRIPTS_DIR)/load.tcl
# The level is timed with sign-off's constraints of the function mode
# (UBD_FIX_SDC), read after the parasitics as sign-off reads them, where
# load_design would read the flow's.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $eco_dir/revb_place.tcl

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
# The placement estimate serves only the nets that the repair changes: with no
# estimate loaded, the resizer stops with signal 11 on its first move.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(UBD_FIX_PARASITICS)/${corner}_*.spef]
  if { [llength $spef] != 1 } {
    utl::error FLW 190 "no sign-off parasitics for corner $corner in $::env(UBD_FIX_PARASITICS)"
  }
  read_spef -corner $corner [lindex $spef 0]
}
# as sign-off reads them: the port budgets follow the built tree's arrivals
set ::clock_tree_built 1
read_sdc $::env(UBD_FIX_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
fix_timing "routed level, sign-off's parasitics"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3

# The cells of revision A's level (UBD_FIX_START_DEF), which the goal counts
# when they move; the cells that the ECO added count already, and may move.
set frozen [dict create]
set file [open $::env(UBD_FIX_START_DEF)]
set section 0
while { [gets $file line] >= 0 } {
  if { [string match "COMPONENTS *" $line] } {
    set section 1
  } elseif { [string match "END COMPONENTS*" $line] } {
    break
  } elseif { $section && [regexp {^\s*-\s+(\S+)\s} $line -> name] } {
    dict set frozen $name 1
  }
}
close $file
if { [dict size $frozen] == 0 } {
  utl::error FLW 189 "no components in $::env(UBD_FIX_START_DEF)"
}
set masters [dict create]
set places [dict create]
set all_cells 0
foreach inst [$block getInsts] {
  incr all_cells
  if { [dict exists $frozen [$inst getName]] } {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
}
utl::info FLW 188 "[dict size $masters] of the level's $all_cells cells are revision A's"
set nets_before [fix_net_pins $block]

# The global router follows the changes from here (as in flow/eco_fix.tcl):
# without it, the first resize stops OpenROAD with signal 11 in the router's
# callback.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# A driver on a setup path that misses (slack under UBD_FIX_SETUP_NS) whose
# output slew is over UBD_FIX_BUFFER_SLEW_NS gets an sg13g2_buf_4 beside it
# for its whole net, the rule of A2's last round (flow/fix_list.tcl). The
# global route's hook above has read the flow's constraints again, so the
# verdict loop is held to its bound here as in the flow. Nothing is sized:
# 33 of the 36 of A2's cells that the resizer's sizing chose here had no room
# where they stand, and each that moves counts against the goal.
set buffered [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $::env(UBD_FIX_SETUP_NS)] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" || [$pin is_top_level_port]
         || [get_property $pin slew_max] <= $::env(UBD_FIX_BUFFER_SLEW_NS) } {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $buffered [$inst getName]] } {
      continue
    }
    dict set buffered [$inst getName] [get_full_name $pin]
    utl::info FLW 186 "[get_full_name $pin] drives [format %.2f [get_property $pin slew_max]] ns of slew on a path to [get_full_name [get_property $path_end endpoint]]"
  }
}
set db [ord::get_db]
set added {}
dict for {name pin} $buffered {
  set inst [$block findInst $name]
  set output [sta::sta_to_db_pin [sta::find_pin $pin]]
  set net [$output getNet]
  set buffer_name "revb_fix_[llength $added]"
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $buffer_name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set driven [odb::dbNet_create $block "${buffer_name}_net"]
  $output disconnect
  $output connect $driven
  [$buffer findITerm A] connect $driven
  [$buffer findITerm X] connect $net
  lappend added $buffer_name
  utl::info FLW 185 "$name drives [$net getName] through $buffer_name"
}
if { [llength $added] == 0 } {
  utl::error FLW 187 "no driver on a missing path has a slew over $::env(UBD_FIX_BUFFER_SLEW_NS) ns"
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
    utl::info FLW 192 "$name: [dict get $masters $name] to [[$inst getMaster] getName]"
  }
}
if { [llength [$block getInsts]] != $all_cells + [llength $added] } {
  utl::error FLW 193 "cells were added or removed beside the buffers"
}

# only the new buffers move, every cell of the level locked
set all_places [dict create]
set all_masters [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $added [$inst getName]] < 0 } {
    dict set all_places [$inst getName] [$inst getLocation]
    dict set all_masters [$inst getName] [[$inst getMaster] getName]
  }
}
patch_legalize $block $all_places $all_masters 1
set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && $place ne [$inst getLocation] } {
    incr moved
  }
}
utl::info FLW 194 "cells_added [llength $added], and of revision A's cells: cells_resized $resized, cells_moved $moved"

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
fix_timing "after the repair, before the route"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# repair_antennas names its diodes ANTENNA_<n> from the first free index
# upwards and stops with signal 11 where that name exists (see
# eco/revb_eco.tcl). The ECO leaves gaps where it removed diodes, so the
# level's diodes carry other names through the route and the new ones are
# numbered after them.
set held {}
set last_diode 0
foreach inst [$block getInsts] {
  if { [regexp {^ANTENNA_(\d+)$} [$inst getName] -> index] } {
    set last_diode [expr {max($last_diode, $index)}]
    lappend held $inst [$inst getName]
  }
}
foreach {inst name} $held {
  $inst rename revb_fix_held_$name
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/revb_fix_congestion.rpt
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

set report $::env(REPORTS_DIR)/revb_fix_route_drc.rpt
detailed_route -output_drc $report -verbose 1
set violations [fix_route_count $report]
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $report -verbose 1
  set violations [fix_route_count $report]
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/revb_fix_antenna.log
set made {}
foreach inst [$block getInsts] {
  if { [regexp {^ANTENNA_\d+$} [$inst getName]] } {
    $inst rename revb_fix_made_[$inst getName]
    lappend made $inst
  }
}
foreach {inst name} $held {
  $inst rename $name
}
foreach inst $made {
  incr last_diode
  $inst rename ANTENNA_$last_diode
}

set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
  }
}
utl::info FLW 198 "router violations $violations, [llength $unrouted] nets without wires, [llength $made] antenna diodes added"
if { [llength $unrouted] > 0 || $violations > 0 } {
  utl::error FLW 199 "[llength $unrouted] nets without wires ([lrange $unrouted 0 9]) and $violations router violations"
}

filler_placement $::env(FILL_CELLS)
source $flow_dir/connect.tcl

orfs_write_db $out_dir/6_1_fill.odb
write_sdc $out_dir/6_1_fill.sdc
