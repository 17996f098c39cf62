# Revision B on revision A's routed block: the changed register cones of the
# resynthesized netlist, placed in free sites and routed on their own nets

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $::env(SCRIPTS_DIR)/load.tcl

set start_dir $::env(UBD_REVB_START)
set sdc_file 6_final.sdc
if { ![file exists $start_dir/$sdc_file] } {
  set sdc_file 6_1_fill.sdc
}
set results_dir $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $start_dir
load_design 6_final.odb $sdc_file
set ::env(RESULTS_DIR) $results_dir
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set work_dir $::env(OBJECTS_DIR)/revb
file mkdir $work_dir

# net -> its pins and their cells' places
proc revb_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set key {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend key "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend key [$bterm getName]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

# changed cones
set dump [open $work_dir/database.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  set line [list inst [$inst getName] [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set mterm [$iterm getMTerm]
    lappend line [$mterm getName] [$mterm getIoType] [$net getName]
  }
  puts $dump [join $line "\t"]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && ![$net isSpecial] } {
    puts $dump [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    puts $dump [join [list clock [$net getName]] "\t"]
  }
}
close $dump

exec python3 $eco_dir/revb_cones.py --before $::env(UBD_REVB_BEFORE) --after $::env(UBD_REVB_AFTER) \
  --database $work_dir/database.txt --edits $work_dir/edits.txt --report $::env(REPORTS_DIR)/revb_cones.txt \
  --jobs $::env(NUM_CORES) --liberty [lindex $::env(LIB_FILES) 0] \
  >@ stdout 2>@ stderr

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set before [revb_net_pins $block]
global_route -start_incremental

# edits
set added {}
set new_cells [dict create]
set removed 0
set edits [open $work_dir/edits.txt]
while { [gets $edits line] >= 0 } {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    inst {
      lassign $fields - name master x y
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
      dict set new_cells $name 1
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      if { [$iterm getNet] ne "NULL" } {
        $iterm disconnect
      }
      $iterm connect [$block findNet $net_name]
    }
    remove {
      odb::dbInst_destroy [$block findInst [lindex $fields 1]]
      incr removed
    }
  }
}
close $edits
set orphans 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr orphans
  }
}
utl::info FLW 160 "[llength $added] cells added, $removed removed, $orphans nets left without pins removed"

# placement
# Each new cell starts at the centre of the cells it connects to, on nets of
# at most the fanout limit so that the clock, reset and scan enable trees do
# not pull it away, and the legalizer then moves only the new cells.
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
        continue
      }
      set others [$net getITerms]
      if { [llength $others] > 9 } {
        continue
      }
      foreach other $others {
        set cell [$other getInst]
        if { $cell ne $inst } {
          lassign [$cell getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets only
set after [revb_net_pins $block]
set changed [dict create]
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    dict set changed $name 1
  }
}

# The new cells sit in sites that old wires may cross on Metal1 and Metal2,
# and the router cannot move a wire that it does not route (run revb-dev: 358
# Metal2 shorts left after five passes, and with clock nets left out 70 more,
# most of them on clock nets). Short nets whose pins surround a new cell, clock
# nets too, are routed again with the changed ones; reconnecting a pin marks
# each for the incremental global route.
set bin 10000
set covered [dict create]
foreach inst $added {
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - 2000) / $bin}]} {$x <= ([$box xMax] + 2000) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - 2000) / $bin}]} {$y <= ([$box yMax] + 2000) / $bin} {incr y} {
      dict set covered $x,$y 1
    }
  }
}
set neighbours 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 || [llength $iterms] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] / $bin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] / $bin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] / $bin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] / $bin}]
  if { ($x1 - $x0 + 1) * ($y1 - $y0 + 1) > 400 } {
    continue
  }
  set near 0
  for {set x $x0} {$x <= $x1 && !$near} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      if { [dict exists $covered $x,$y] } {
        set near 1
        break
      }
    }
  }
  if { $near } {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    dict set changed [$net getName] 1
    incr neighbours
  }
}

foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 161 "[dict size $changed] nets to route again, $neighbours of them beside new cells"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/revb_congestion.rpt

# The detailed router takes every net with a global route as its work, so the
# guides of all nets but the changed ones are cleared; their wires stay.
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $changed [$net getName]] } {
    $net clearGuides
  }
}

# Violations that involve wires the router does not route stay from pass to
# pass, and later passes only search wider (a test on 83 nets held 107 from the
# fifth pass to the eleventh, each pass slower), so the passes are capped.
set route_args [list -output_drc $::env(REPORTS_DIR)/revb_route_drc.rpt -verbose 1 -droute_end_iter 10]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/revb_antenna.log

filler_placement $::env(FILL_CELLS)
source $flow_dir/connect.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
