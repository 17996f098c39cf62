set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set sdc_file 6_final.sdc
if { ![file exists $::env(RESULTS_DIR)/$sdc_file] } {
  set sdc_file 6_1_fill.sdc
}
load_design 6_final.odb $sdc_file
set_propagated_clock [all_clocks]

set out_dir $::env(UBD_ECO_RESULTS)
file mkdir $out_dir
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(UBD_ECO_PARASITICS)/${corner}_*.spef]
  if { [llength $spef] != 1 } {
    utl::error FLW 170 "no sign-off parasitics for corner $corner in $::env(UBD_ECO_PARASITICS)"
  }
  read_spef -corner $corner $spef
}
report_check_types -max_capacitance -violators

# Liberty load limit of each cell
set limits [dict create]
set file [open [lindex $::env(SLOW_LIB_FILES) 0]]
set text [read $file]
close $file
set starts {}
foreach match [regexp -all -inline -indices {\n\s*cell\s*\(} $text] {
  lappend starts [lindex $match 0]
}
lappend starts [string length $text]
for {set i 0} {$i < [llength $starts] - 1} {incr i} {
  set body [string range $text [lindex $starts $i] [lindex $starts [expr {$i + 1}]]]
  if { [regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $body -> name] } {
    set values {}
    foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $body] {
      lappend values $value
    }
    if { [llength $values] > 0 } {
      dict set limits $name [tcl::mathfunc::min {*}$values]
    }
  }
}

# drivers near their limit, the load of an output port included
# A full reroute can double a net's extracted load (m_axis_tdata[43] went from
# 125.6 to 246.6 fF in the clean run of commit 757529e), so each driver over its
# Liberty limit less CAP_MARGIN takes the next drive strength.
set scene [sta::find_scene [lindex $::env(CORNERS) 0]]
set resize [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![dict exists $limits $master] || ![regexp {^(.*)_([0-9]+)$} $master -> family size] } {
      continue
    }
    set bigger ${family}_[expr {2 * $size}]
    if { [$db findMaster $bigger] eq "NULL" } {
      continue
    }
    set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e15}]
    if { $load > (1.0 - $::env(CAP_MARGIN) / 100.0) * [dict get $limits $master] * 1e3 } {
      dict set resize [$inst getName] [list $master $bigger $load [$net getName]]
    }
  }
}

# net -> its pins and their cells' places
proc ubd_net_pins { block } {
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
set nets_before [ubd_net_pins $block]

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

dict for {name change} $resize {
  lassign $change master bigger load net
  utl::info FLW 171 "$name ($master) drives [format %.1f $load] fF on $net, now $bigger"
  replace_cell $name $bigger
}

# only the resized cells move
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $resize [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set released {}
dict for {name change} $resize {
  set inst [$block findInst $name]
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

set changed {}
dict for {name pins} [ubd_net_pins $block] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    lappend changed $name
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_fix_congestion.rpt
foreach name $changed {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    utl::error FLW 172 "net $name changed but has no global route"
  }
}
utl::info FLW 173 "[dict size $resize] drivers resized, nets_rerouted [llength $changed]"

set report $::env(REPORTS_DIR)/eco_fix_route_drc.rpt
detailed_route -output_drc $report -verbose 1
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $report -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_fix_antenna.log

set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
  }
}
set violations 0
set file [open $report]
while { [gets $file line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr violations
  }
}
close $file
if { [llength $unrouted] > 0 || $violations > 0 } {
  utl::error FLW 174 "[llength $unrouted] nets without wires ([lrange $unrouted 0 9]) and $violations router violations"
}

filler_placement $::env(FILL_CELLS)
source $flow_dir/connect.tcl

orfs_write_db $out_dir/6_1_fill.odb
write_sdc $out_dir/6_1_fill.sdc
