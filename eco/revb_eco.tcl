set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $::env(SCRIPTS_DIR)/load.tcl

set start_dir $::env(UBD_PATCH_START)
set patch_name $::env(UBD_PATCH_NAME)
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
source $eco_dir/revb_place.tcl
set work_dir $::env(OBJECTS_DIR)/$patch_name
file mkdir $work_dir

# net -> its pins and their cells' places
proc patch_net_pins { block } {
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

# Each new cell goes to the centre of the old cells that its outputs reach
# through new cells, so that a cone of the patch lies at the register it
# feeds and only its inputs cross the block. Placed between its anchors
# instead, the cut-frame patch zigzagged over 450 um, and single-drive gates
# on 38 fF of wire cost 0.8 ns each.
proc patch_place_at_sinks { block added } {
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  foreach inst $added {
    set queue [list $inst]
    set seen [dict create [$inst getName] 1]
    set sum_x 0
    set sum_y 0
    set count 0
    while { [llength $queue] > 0 } {
      set cell [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        foreach other [$net getITerms] {
          set load [$other getInst]
          set name [$load getName]
          if { ![$other isInputSignal] || [dict exists $seen $name] } {
            continue
          }
          dict set seen $name 1
          if { [dict exists $new $name] } {
            lappend queue $load
          } else {
            lassign [$load getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

proc patch_route_count { report } {
  set count 0
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
  }
  close $file
  return $count
}

# patch
set dump_file $work_dir/database.txt
source $eco_dir/revb_dump.tcl
set cones [list python3 $eco_dir/revb_cones.py --change $::env(UBD_PATCH_CHANGE) \
  --before $::env(UBD_PATCH_BEFORE) --after $::env(UBD_PATCH_AFTER) \
  --database $dump_file --edits $work_dir/edits.txt --report $::env(REPORTS_DIR)/${patch_name}_cones.txt \
  --jobs $::env(NUM_CORES)]
if { [info exists ::env(UBD_PATCH_REFERENCE)] && [file exists $::env(UBD_PATCH_REFERENCE)] } {
  lappend cones --reference $::env(UBD_PATCH_REFERENCE)
}
if { [info exists ::env(UBD_PATCH_LIBERTY)] } {
  lappend cones --liberty $::env(UBD_PATCH_LIBERTY)
}
exec {*}$cones >@ stdout 2>@ stderr

remove_fillers
set before [patch_net_pins $block]
set start_cells [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# edits
set added {}
set new_cells [dict create]
set removed_cells {}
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
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          $iterm disconnect
        }
      }
      lappend removed_cells $inst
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
utl::info FLW 170 "[llength $added] cells added, [llength $removed_cells] removed, $orphans nets left without pins removed"

# placement
# Each new cell starts at the centre of the cells it connects to, on nets of
# at most the fanout limit so that the clock, reset and scan enable trees do
# not pull it away; cells that connect only to new cells settle between the
# old cells that anchor them after enough passes (eight left the cells that
# ABC mapped again near their common start). The legalizer then moves only
# the new cells.
set passes 60
if { [info exists ::env(UBD_PATCH_PLACE)] && $::env(UBD_PATCH_PLACE) eq "sinks" } {
  set passes 0
  patch_place_at_sinks $block $added
}

# A new register stands among the sinks of the clock leaf it joined and
# stays there, so that the leaf's wire and slew grow little. Placed by its
# logic, a register of an earlier run stood 280 um from its leaf, whose
# slew rose from under 150 ps to 205 ps.
set settled [dict create]
foreach inst $added {
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$leaf getITerms] {
    set cell [$iterm getInst]
    if { $cell ne $inst && ![dict exists $new_cells [$cell getName]] } {
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count > 0 } {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    dict set settled [$inst getName] 1
  }
}

for {set pass 0} {$pass < $passes} {incr pass} {
  foreach inst $added {
    if { [dict exists $settled [$inst getName]] } {
      continue
    }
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

# A new cell that has a removed cell of its master within UBD_PATCH_REUSE um
# of its place takes that cell, nearest pairs first: the removed cell is
# connected in its stead where it stands, and is neither added nor moved.
# The other removed cells go.
set reach 0
if { [info exists ::env(UBD_PATCH_REUSE)] } {
  set reach [expr {$::env(UBD_PATCH_REUSE) * [$block getDbUnitsPerMicron]}]
}
set pairs {}
foreach inst $added {
  if { [[$inst getMaster] isSequential] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach old $removed_cells {
    if { [[$old getMaster] getName] ne [[$inst getMaster] getName] } {
      continue
    }
    lassign [$old getLocation] old_x old_y
    set distance [expr {hypot($x - $old_x, $y - $old_y)}]
    if { $distance <= $reach } {
      lappend pairs [list $distance [$inst getName] [$old getName]]
    }
  }
}
set added_names {}
foreach inst $added {
  lappend added_names [$inst getName]
}
set taken [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance name old_name
  if { [dict exists $taken $name] || [dict exists $taken $old_name] } {
    continue
  }
  dict set taken $name $old_name
  dict set taken $old_name $name
  set inst [$block findInst $name]
  set old [$block findInst $old_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$old findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  dict unset new_cells $name
}
set added {}
foreach name $added_names {
  if { ![dict exists $taken $name] } {
    lappend added [$block findInst $name]
  }
}
set destroyed 0
foreach old $removed_cells {
  if { ![dict exists $taken [$old getName]] } {
    odb::dbInst_destroy $old
    incr destroyed
  }
}
utl::info FLW 152 "[expr {[dict size $taken] / 2}] removed cells take the place of new cells, $destroyed removed, [llength $added] cells added"

patch_legalize $block $start_cells $start_masters

# Runs of four or more new rebuffer cells, each driving only the next, are
# cut to their first cell after the repair: repair_timing can string dozens
# of them on a side path and then fail on it. B2's ECO of the scripts at
# 733081e left one run of 34 sg13g2_buf_1 between revb_cell_m205 and
# revb_cell_m210, 3.9 ns, and sign-off read -0.958 ns at
# u_tracker.alloc_skipped through it. The first cell stays: with the whole
# run taken out, the branch's load came back onto revb_cell_m205 and the
# estimate at u_tracker.track_size fell from -0.145 to -0.224 ns.
proc patch_buffer_runs { block start_cells } {
  set buffers [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_cells $name] && [string match rebuffer* $name]
         && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] } {
      dict set buffers $name 1
    }
  }
  set next [dict create]
  set fed [dict create]
  foreach name [dict keys $buffers] {
    set net [[[$block findInst $name] findITerm X] getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if { [llength $loads] == 1 && [dict exists $buffers [lindex $loads 0]] } {
      dict set next $name [lindex $loads 0]
      dict set fed [lindex $loads 0] 1
    }
  }
  set names {}
  foreach name [dict keys $next] {
    if { [dict exists $fed $name] } {
      continue
    }
    set run [list $name]
    while { [dict exists $next [lindex $run end]] } {
      lappend run [dict get $next [lindex $run end]]
    }
    if { [llength $run] >= 4 } {
      utl::info FLW 153 "[llength $run] rebuffer cells in a run from [lindex $run 0] to [lindex $run end], all but the first taken out"
      lappend names {*}[lrange $run 1 end]
    }
  }
  return $names
}

# cells between registers on the paths through the given cells
proc patch_sequential { inst } {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]]
}
proc patch_cones { block names } {
  set cone [dict create]
  set seeds {}
  foreach name $names {
    lappend seeds [$block findInst $name]
    dict set cone $name 1
  }
  foreach direction {fanout fanin} {
    set queue $seeds
    while { [llength $queue] > 0 } {
      set next {}
      foreach inst $queue {
        foreach iterm [$inst getITerms] {
          if { $direction eq "fanout" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal] } {
            continue
          }
          if { [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD} } {
            continue
          }
          set net [$iterm getNet]
          if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
            continue
          }
          foreach other [$net getITerms] {
            set cell [$other getInst]
            if { $cell eq $inst || [[$cell getMaster] isBlock] || [dict exists $cone [$cell getName]] } {
              continue
            }
            if { $direction eq "fanout" ? ![$other isInputSignal] : ![$other isOutputSignal] } {
              continue
            }
            if { [[$other getMTerm] getName] in {CLK RESET_B SCE SCD} } {
              continue
            }
            dict set cone [$cell getName] 1
            if { ![patch_sequential $cell] } {
              lappend next $cell
            }
          }
        }
      }
      set queue $next
    }
  }
  return $cone
}

proc patch_timing { label } {
  puts "--- $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Timing of the patch. The nets that the patch left as they were keep
# sign-off's extraction of the start, read from a copy of its SPEF without
# the changed nets, which are estimated from placement. The repair may size
# any cell (a new size is not counted as a moved cell unless the legalizer
# moves it), but buffers only the changed nets, since each buffer counts
# against the goal.
if { [info exists ::env(UBD_PATCH_PARASITICS)] } {
  set pending [patch_net_pins $block]
  set changed_file $work_dir/changed_nets.txt
  set file [open $changed_file w]
  set repairable [dict create]
  dict for {name pins} $pending {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      puts $file $name
      dict set repairable $name 1
    }
  }
  foreach name [dict keys $before] {
    if { ![dict exists $pending $name] } {
      puts $file $name
    }
  }
  close $file
  # the functional mode, as sign-off times it; the flow's constraints leave
  # the scan controls free, and their paths into held cells cannot be repaired
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set spef [glob -nocomplain $::env(UBD_PATCH_PARASITICS)/${corner}_*.spef]
    if { [llength $spef] != 1 } {
      utl::error FLW 179 "no sign-off parasitics for corner $corner in $::env(UBD_PATCH_PARASITICS)"
    }
    exec python3 $eco_dir/revb_spef_filter.py [lindex $spef 0] $changed_file $work_dir/$corner.spef >@ stdout
    read_spef -corner $corner $work_dir/$corner.spef
  }

  # Sign-off read the patch's paths a third slower than the estimate from
  # placement (the trim count's popcount: -0.365 ns at sign-off, over +0.19 ns
  # here), and old drivers of the patch's nets slower too (a request register
  # on A1 with 190 fF: -0.129 ns), so the repair sees the patch's cells, the
  # drivers of the changed nets and the changed nets themselves derated by
  # UBD_PATCH_DERATE. The start's derates come back after it.
  set derate [expr {[info exists ::env(UBD_PATCH_DERATE)] ? $::env(UBD_PATCH_DERATE) : ""}]
  if { $derate ne "" } {
    set names [dict keys $new_cells]
    foreach name [dict keys $repairable] {
      set net [$block findNet $name]
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend names [[$iterm getInst] getName]
        }
      }
    }
    set derated {}
    foreach name [lsort -unique $names] {
      set inst [sta::find_instance $name]
      if { $inst ne "" && $inst ne "NULL" } {
        lappend derated $inst
      }
    }
    set_timing_derate -late -data -cell_delay $derate $derated
    set derated {}
    foreach name [dict keys $repairable] {
      set net [sta::find_net $name]
      if { $net ne "" && $net ne "NULL" } {
        lappend derated $net
      }
    }
    set_timing_derate -late -data -net_delay $derate $derated
  }
  patch_timing "patch placed, before repair"
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3

  # Pin swaps and clones are left out: a swap on a cell whose other net is
  # held stops the run (ODB-0372 at a setup margin of 0.3 ns on run r6).
  set held_nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![dict exists $repairable [$net getName]] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  # Only the patch's own cells first, sized before any buffer is added: a new
  # size of a new cell costs nothing, while each buffer counts against the
  # goal. With the old cells free as well, a margin of 0.6 ns resized 300 of
  # them and the legalizer could not place them again (DPL-0033).
  set size_first [expr {[info exists ::env(UBD_PATCH_SIZE_FIRST)] && $::env(UBD_PATCH_SIZE_FIRST)}]
  set held_first {}
  # Old cells may first be sized up to a margin of their own. On A1 the
  # patch's loads on the request accept left queue_start_time 0.8 ns short,
  # which the patch's nets alone mended with 148 buffers.
  if { $size_first && [info exists ::env(UBD_PATCH_FIRST_MARGIN)] && $::env(UBD_PATCH_FIRST_MARGIN) ne "" } {
    repair_timing -setup -setup_margin $::env(UBD_PATCH_FIRST_MARGIN) -repair_tns 100 -skip_buffering \
      -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
    patch_timing "after sizing the cells on the patch's nets"
  }
  if { $size_first } {
    foreach inst [$block getInsts] {
      if { [dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend held_first $inst
      }
    }
    repair_timing -setup -setup_margin $::env(UBD_PATCH_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
      -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
    patch_timing "after sizing the patch's cells"
  }
  # with UBD_PATCH_BUFFERS at 0 this repair only sizes, since each buffer counts against the goal
  set buffering {}
  if { [info exists ::env(UBD_PATCH_BUFFERS)] && !$::env(UBD_PATCH_BUFFERS) } {
    set buffering -skip_buffering
  }
  repair_timing -setup -setup_margin $::env(UBD_PATCH_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    {*}$buffering -verbose
  foreach inst $held_first {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  patch_timing "after the repair of the patch's nets"
  set runs [patch_buffer_runs $block $start_cells]
  if { [llength $runs] > 0 } {
    foreach name $runs {
      if { [$block findInst $name] eq "NULL" } {
        utl::error FLW 155 "no cell $name to take out"
      }
    }
    # remove_buffers with an empty or unmatched list strips every buffer
    remove_buffers {*}$runs
    foreach name $runs {
      if { [$block findInst $name] ne "NULL" } {
        utl::error FLW 156 "rebuffer cell $name is still there"
      }
    }
    patch_timing "after taking out [llength $runs] rebuffer cells in runs"
  }

  # The patch's wires add coupling to the old wires beside them, which the
  # start's extraction cannot show (run r6: the allocation registers' load
  # enable chain read 18.6 fF on a net that the patch left alone and 25.3 fF
  # after it, and the verdict loop 0.48 ns slower at sign-off than here).
  # Cells on the paths through the patch are therefore sized again against a
  # larger margin, every cell elsewhere held and no buffer added.
  set cone [patch_cones $block [dict keys $new_cells]]
  set held_cells {}
  foreach inst [$block getInsts] {
    if { ![dict exists $cone [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  utl::info FLW 181 "[dict size $cone] cells on paths through the patch may be sized"
  repair_timing -setup -setup_margin $::env(UBD_PATCH_SIZE_MARGIN) -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
  patch_timing "after sizing the paths through the patch"
  # each resized old cell where it stands; the cells that had to take a
  # smaller size are held, and the paths are sized again, at most twice
  for {set round 1} {1} {incr round} {
    set smaller [patch_fit_in_place $block $start_cells $start_masters]
    if { [llength $smaller] == 0 || $round > 2 } {
      break
    }
    foreach inst $smaller {
      if { ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        lappend held_cells $inst
      }
    }
    patch_timing "after keeping resized cells in place, round $round"
    repair_timing -setup -setup_margin $::env(UBD_PATCH_SIZE_MARGIN) -repair_tns 100 -skip_buffering \
      -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  patch_timing "after keeping resized cells in place"
  if { $derate ne "" } {
    unset_timing_derate
    set file [open $start_dir/$sdc_file]
    foreach line [split [read $file] "\n"] {
      if { [string match "set_timing_derate *" $line] } {
        eval $line
      }
    }
    close $file
    patch_timing "after the repair, the patch without its derate"
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3

  set added {}
  foreach inst [$block getInsts] {
    if { ![dict exists $start_cells [$inst getName]] } {
      lappend added $inst
      dict set new_cells [$inst getName] 1
    }
  }
  patch_legalize $block $start_cells $start_masters 1
}

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    if { [dict get $start_cells $name] ne [$inst getLocation] } {
      incr moved
    }
    if { [dict get $start_masters $name] ne [[$inst getMaster] getName] } {
      incr resized
    }
  }
}
utl::info FLW 171 "cells_added [llength $added], cells_moved $moved, cells_resized $resized"
if { [info exists ::env(UBD_PATCH_STOP)] && $::env(UBD_PATCH_STOP) eq "repair" } {
  orfs_write_db $::env(RESULTS_DIR)/7_${patch_name}_repair.odb
  utl::info FLW 180 "stopped after the repair (UBD_PATCH_STOP)"
  exit
}

# changed nets
# The global router writes no guides for a net that still has wires, so the
# changed nets lose theirs first. Every other net keeps its wires and its
# guides: the detailed router rips up a neighbour that has no guides and
# cannot route it again (56 nets lost their wires so on a trial run).
set after [patch_net_pins $block]
set changed [dict create]
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 172 "nets_rerouted [dict size $changed]"

# repair_antennas names its diodes ANTENNA_<n> from the first free index
# upwards without looking further. A diode that the patch removed leaves a gap
# that ends in a name that exists: the diode is not made, and OpenROAD stops
# with signal 11 in setDiodeLoc. The start's diodes then carry other names
# from before the first detailed route to after the last, and the new ones
# are numbered after them. Renamed around each repair alone, they were
# followed by DRT-1231 in the next route, on a pin of an old diode whose name
# a new one had held during the repair.
set held {}
set last_diode 0
foreach name [dict keys $start_cells] {
  if { [regexp {^ANTENNA_(\d+)$} $name -> index] } {
    set last_diode [expr {max($last_diode, $index)}]
  }
}
set gaps 0
for {set index 1} {$index <= $last_diode} {incr index} {
  if { [$block findInst ANTENNA_$index] eq "NULL" } {
    incr gaps
  }
}
if { $gaps > 0 } {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^ANTENNA_\d+$} $name] } {
      $inst rename ${patch_name}_held_$name
      lappend held $inst $name
    }
  }
  utl::info FLW 178 "$gaps diode names free below ANTENNA_$last_diode, [expr {[llength $held] / 2}] diodes renamed for the route"
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/${patch_name}_congestion.rpt
set missing {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0 } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 173 "[llength $missing] changed nets have no global route: [lrange $missing 0 19]"
}

# Antenna repair as the flow's route step does it: diodes, then the detailed
# router again over the wires as they stand, every net keeping its guides.
set report $::env(REPORTS_DIR)/${patch_name}_route_drc.rpt
set route_args [list -output_drc $report -verbose 1]
detailed_route {*}$route_args
set violations [patch_route_count $report]
utl::info FLW 174 "detailed route: $violations violations"
orfs_write_db $::env(RESULTS_DIR)/7_${patch_name}_route.odb
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  set nets_before [patch_net_pins $block]
  repair_antennas
  set touched 0
  dict for {name pins} [patch_net_pins $block] {
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
      incr touched
    }
  }
  detailed_route {*}$route_args
  set violations [patch_route_count $report]
  incr rounds
  utl::info FLW 175 "antenna repair $rounds: $touched nets changed, $violations violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/${patch_name}_antenna.log

if { [llength $held] > 0 } {
  set made {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^ANTENNA_\d+$} $name] } {
      $inst rename ${patch_name}_made_$name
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
}

# nets of two or more pins without wires
set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
  }
}
set diodes 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] && ![dict exists $new_cells [$inst getName]] } {
    incr diodes
  }
}
utl::info FLW 176 "router violations $violations, [llength $unrouted] nets without wires, $diodes antenna diodes added"
if { [llength $unrouted] > 0 } {
  utl::error FLW 177 "nets without wires: [lrange $unrouted 0 19]"
}

filler_placement $::env(FILL_CELLS)
source $flow_dir/connect.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
