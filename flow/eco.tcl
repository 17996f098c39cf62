set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
# the flow's final step writes 6_final.sdc; an earlier ECO round leaves its
# own 6_1_fill.sdc
set sdc_file 6_final.sdc
if { ![file exists $::env(RESULTS_DIR)/$sdc_file] } {
  set sdc_file 6_1_fill.sdc
}
load_design 6_final.odb $sdc_file
# the flow's constraints again, as the tree step reads them: the SDC that the
# flow writes has lost the verdict loop's pin lists (on run r3 the loop kept
# 0.984 ns at sign-off, and a repair without its bound could only lose more)
set ::clock_tree_built 1
source $::env(UBD_SDC)
set_propagated_clock [all_clocks]

set out_dir $::env(UBD_ECO_RESULTS)
file mkdir $out_dir
set block [ord::get_db_block]

proc ubd_timing { label } {
  puts "--- $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout
}

# net -> its pins and their cells' places, to find the nets that changed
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

proc ubd_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  return $cells
}

# nets named in the router's violation report, which escapes the brackets
# of some names and not of others
proc ubd_violation_nets { block report } {
  set nets [dict create]
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { ![regexp {^\s*srcs:} $line] } {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if { [$block findNet $name] eq "NULL" } {
        set name [string map [list "\\" ""] $name]
      }
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 159 "net $name of the violation report is not in the database"
      }
      if { ![$net isSpecial] } {
        dict set nets $name 1
      }
    }
  }
  close $file
  return $nets
}

proc ubd_route_count { report } {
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

# fillers go before the parasitics are read: a cell removed after them
# leaves the estimator in a state that stops the repair (EST-0104)
remove_fillers
set nets_before [ubd_net_pins $block]
set cells_before [ubd_cells $block]

# clock loads behind a macro row get a buffer of their own, so that the long
# wire round the row drives one input
source $flow_dir/clock_fanout.tcl
ubd_split_clock_walls 8

# Edits listed by flow/fix_list.tcl from sign-off's parasitics of the
# database that this round starts from: a larger tree buffer where register
# clock pins see too slow a slew, a register moved off a full clock leaf, a
# bypassed tree buffer where port registers stand too long after the mean
# arrival, and smaller sizes for the area goal. They are made before any
# parasitics are read (EST-0104, see below).
# net -> the pins on it, whatever their cells' size and place
proc ubd_net_connections { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set key [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}
if { [info exists ::env(UBD_FIX_LIST)] && $::env(UBD_FIX_LIST) ne "" } {
  set connections_before [ubd_net_connections $block]
  set db [ord::get_db]
  set file [open $::env(UBD_FIX_LIST)]
  while { [gets $file line] >= 0 } {
    set words [split $line " "]
    set inst [$block findInst [lindex $words 1]]
    if { $inst eq "NULL" && [lindex $words 0] ne "split" } {
      utl::error FLW 194 "instance [lindex $words 1] of the fix list is not in the database"
    }
    switch [lindex $words 0] {
      upsize {
        $inst swapMaster [$db findMaster [lindex $words 2]]
        utl::info FLW 195 "clock buffer [$inst getName] now [lindex $words 2]"
      }
      bypass {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads 0
        foreach iterm [$output getITerms] {
          if { [$iterm getInst] ne $inst } {
            $iterm disconnect
            $iterm connect $input
            incr loads
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        utl::info FLW 196 "clock buffer [lindex $words 1] bypassed, its $loads loads on [$input getName]"
      }
      move {
        set net [$block findNet [lindex $words 2]]
        if { $net eq "NULL" } {
          utl::error FLW 188 "net [lindex $words 2] of the fix list is not in the database"
        }
        set iterm [$inst findITerm CLK]
        set from [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $net
        utl::info FLW 187 "[$inst getName] clocked from [$net getName], not $from"
      }
      downsize {
        $inst swapMaster [$db findMaster [lindex $words 2]]
      }
      split {
        # half the sinks, along the longer side of their box, go to a new
        # leaf buffer beside the old one on the same parent net
        set net [$block findNet [lindex $words 1]]
        set driver [$net getFirstOutput]
        set parent [[[$driver getInst] findITerm A] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
          }
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set loads [lsort -integer -index $axis $loads]
        set moved [lrange $loads [expr {([llength $loads] + 1) / 2}] end]
        ubd_clock_buffer $block $parent [[$driver getInst] getMaster] "clkbuf_room_[$net getName]" $moved
        utl::info FLW 182 "clock leaf [$net getName] split: [llength $moved] of [llength $loads] sinks on clkbuf_room_[$net getName]"
      }
      buffer {
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] } {
            set output $iterm
          }
        }
        set net [$output getNet]
        set name "fixbuf_[$inst getName]"
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set driven [odb::dbNet_create $block "${name}_net"]
        $output disconnect
        $output connect $driven
        [$buffer findITerm A] connect $driven
        [$buffer findITerm X] connect $net
        utl::info FLW 185 "[$inst getName] drives [$net getName] through $name"
      }
      default {
        utl::error FLW 197 "unknown fix: $line"
      }
    }
  }
  close $file
}

source $flow_dir/liberty_limits.tcl

# The resizer judges a net's load by its own estimate, which on some long
# nets is a third of the extracted load (run r6: out_entry[44] 0.105 pF
# estimated, 0.313 pF extracted, left over the limit of 0.3 pF by
# repair_design). A driver whose extracted load is over its Liberty limit
# less the margin gets the next drive strength. The cells are swapped before
# any parasitics are loaded, since a cell changed after read_spef stops the
# next repair (EST-0104).

proc ubd_upsize_loaded { block limits wires scene margin } {
  set db [ord::get_db]
  set resized 0
  dict for {spef_name wire} $wires {
    # the SPEF escapes every bracket and dot, the database only those inside a name
    set net [$block findNet $spef_name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {"\\." "."} $spef_name]]
    }
    if { $net eq "NULL" } {
      set net [$block findNet [string map {"\\" ""} $spef_name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 167 "net $spef_name of the sign-off parasitics is not in the database"
    }
    set name [$net getName]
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
      set load [expr {$wire + [[sta::find_net $name] pin_capacitance $scene max] * 1e15}]
      if { $load > (1.0 - $margin / 100.0) * [dict get $limits $master] * 1e3 } {
        utl::info FLW 165 "[$inst getName] ($master) drives [format %.1f $load] fF on $name, now $bigger"
        replace_cell [$inst getName] $bigger
        incr resized
      }
    }
  }
  return $resized
}

set slow_spef [glob -nocomplain $::env(UBD_ECO_PARASITICS)/[lindex $::env(CORNERS) 0]_*.spef]
if { [llength $slow_spef] != 1 } {
  utl::error FLW 168 "no sign-off parasitics for corner [lindex $::env(CORNERS) 0] in $::env(UBD_ECO_PARASITICS)"
}
set wires [dict create]
foreach line [split [exec python3 $flow_dir/spef_loads.py $slow_spef --min-ff 100] "\n"] {
  lassign [split $line " "] name wire
  dict set wires $name $wire
}
set resized [ubd_upsize_loaded $block [ubd_cap_limits [lindex $::env(SLOW_LIB_FILES) 0]] $wires \
  [sta::find_scene [lindex $::env(CORNERS) 0]] $::env(CAP_MARGIN)]
utl::info FLW 166 "$resized drivers over their load limit by sign-off's parasitics given the next drive strength"

# Sign-off's extraction of this database at each corner. The placement
# estimates serve only the nets that the repair makes or changes. A second
# extraction in one session reads about 12% more capacitance (run r4: -0.449
# against -0.018 ns at sign-off on the same database), so the ECO extracts
# nothing itself.
# nets that the listed edits connected anew are estimated from placement
set fixed_nets {}
if { [info exists ::env(UBD_FIX_LIST)] && $::env(UBD_FIX_LIST) ne "" } {
  dict for {name pins} [ubd_net_connections $block] {
    if { ![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins } {
      lappend fixed_nets $name
    }
  }
  set file [open $out_dir/fixed_nets.txt w]
  puts $file [join $fixed_nets "\n"]
  close $file
  utl::info FLW 184 "[llength $fixed_nets] nets changed by the fix list"
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(UBD_ECO_PARASITICS)/${corner}_*.spef]
  if { [llength $spef] != 1 } {
    utl::error FLW 155 "no sign-off parasitics for corner $corner in $::env(UBD_ECO_PARASITICS)"
  }
  if { [llength $fixed_nets] > 0 } {
    exec python3 $flow_dir/../eco/revb_spef_filter.py [lindex $spef 0] $out_dir/fixed_nets.txt $out_dir/$corner.spef >@ stdout
    set spef $out_dir/$corner.spef
  }
  read_spef -corner $corner $spef
}
ubd_timing "routed"


# hold buffers on SRAM inputs can break the macros' input slew limit (run r3:
# 0.85 ns on a key store address pin for 0.595), so slew and capacitance are
# repaired once more after hold

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(UBD_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)


# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
       && [dict get $cells_before $name] eq "[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# a macro pin buffer that the repair resized may move to make room
set released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [dict exists $cells_before $name]
       && [dict get $cells_before $name] ne "[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]" } {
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

set added 0
set moved 0
dict for {name cell} [ubd_cells $block] {
  if { ![dict exists $cells_before $name] } {
    incr added
  } elseif { [dict get $cells_before $name] ne $cell } {
    incr moved
  }
}
utl::info FLW 156 "$added cells added, $moved cells resized or moved"

# guides of every net as {layer via-layer x1 y1 x2 y2 congested}
proc ubd_save_guides { block } {
  set saved [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set saved [$net getName] $guides
  }
  return $saved
}

# The detailed router routes every net that has a global route, over its own
# wires, so only the nets to route keep theirs, and lose their wires.
proc ubd_route_nets { block saved names report args } {
  set tech [ord::get_db_tech]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      $net clearGuides
    }
  }
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    foreach guide [dict get $saved $name] {
      lassign $guide layer via x1 y1 x2 y2 congested
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] $box $congested
    }
  }
  detailed_route -output_drc $report -verbose 1 {*}$args
  return [ubd_route_count $report]
}

# the flow's global routes of every net, before the repair changes any
set ubd_flow_guides [ubd_save_guides $block]

# Nets whose pins changed or moved are routed again, from a global route of
# the whole block. The incremental global router, started before the repair,
# stopped it (GRT-0703 in run r6, or RSZ-0074 on the net _102876_ in run r4,
# where the repair timed nets by their global routes).
set reroute [dict create]
dict for {name pins} [ubd_net_pins $block] {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    dict set reroute $name 1
  }
}
# The global router leaves out nets that still have wires, and writes no
# guides for them (58 nets without wires in the first clean run), so the
# changed nets lose theirs first.
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set saved [ubd_save_guides $block]
dict for {name pins} $reroute {
  if { [llength $pins] > 1 && [llength [dict get $saved $name]] == 0 } {
    utl::error FLW 160 "net $name changed but has no global route"
  }
}

# The router cannot move the wires of nets that it does not route, and the
# violations against them stop falling after a few iterations (run r4: 1,896
# after the first, 159 after six). The nets named in the violations are
# routed again, the old ones with them, from their own global routes.
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
set routed [dict create]
set pass 0
set violations -1

# Post-route repair: every other net keeps its wires and the global route
# that the flow gave it, so that the detailed router can move a neighbour
# where a changed net needs the room, and the changed nets take their new
# global routes; one detailed route of the default iterations. Routing only
# the changed nets, with no guides for the others, stalled on run c1 at
# 3,327 violations after four passes; with the guides kept, 225 nets whose
# wires were removed on c1's routed block routed clean in 613 s on 6 threads.
if { [info exists ::env(UBD_ECO_KEEP_GUIDES)] && $::env(UBD_ECO_KEEP_GUIDES) } {
  set tech [ord::get_db_tech]
  set restored 0
  dict for {name guides} $ubd_flow_guides {
    if { [dict exists $reroute $name] } {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" || [llength [$net getGuides]] > 0 } {
      continue
    }
    foreach guide $guides {
      lassign $guide layer via x1 y1 x2 y2 congested
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] $box $congested
    }
    incr restored
  }
  detailed_route -output_drc $report -verbose 1
  set violations [ubd_route_count $report]
  set routed $reroute
  utl::info FLW 180 "nets_rerouted [dict size $reroute], [llength [dict keys $ubd_flow_guides]] nets kept their flow guides ($restored restored), $violations violations"
}

while { $violations != 0 && $pass < $::env(UBD_ECO_PASSES) } {
  incr pass
  if { $pass > 1 } {
    set reroute [ubd_violation_nets $block $report]
  }
  set routed [dict merge $routed $reroute]
  set violations [ubd_route_nets $block $saved [dict keys $reroute] $report -droute_end_iter 6]
}
if { $pass > 0 } {
  utl::info FLW 153 "nets_rerouted [dict size $routed], $violations violations after $pass routing passes"
}

# What the passes leave is routed with every other net from the global route.
# On run r6 the passes stopped at 137 violations, the same after a second
# pass over the 1,185 nets that they named (runs/eco_r6.rst), so revision A's
# rounds route every net (UBD_ECO_PASSES = 0).
# Release 2.0's post-route repair keeps every other wire, so what the passes
# leave stops the stage instead.
if { $violations != 0 && [info exists ::env(UBD_ECO_FULL_ROUTE)] && !$::env(UBD_ECO_FULL_ROUTE) } {
  utl::error FLW 169 "$violations routing violations after $pass passes over the changed nets"
}
if { $violations != 0 } {
  set names {}
  dict for {name guides} $saved {
    if { [llength $guides] > 0 } {
      lappend names $name
    }
  }
  set violations [ubd_route_nets $block $saved $names $report]
  utl::info FLW 162 "nets_rerouted [llength $names] (every net), $violations violations"
}

# nets of two or more pins that have no wires
proc ubd_unrouted { block } {
  set names {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      lappend names [$net getName]
    }
  }
  return $names
}
set unrouted [ubd_unrouted $block]
utl::info FLW 164 "[llength $unrouted] nets without wires after the route: [lrange $unrouted 0 19]"

# Antenna repair as the flow's own route step does it: diodes, then the
# detailed router over the wires as they stand, every net keeping its guides.
# A round that first routed the block globally again and kept only the
# changed nets' guides left 56 other nets without wires on the clean run of
# r6: the detailed router rips up a neighbour that has no guides and cannot
# route it again.
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  set nets_before [ubd_net_pins $block]
  repair_antennas
  set changed 0
  dict for {name pins} [ubd_net_pins $block] {
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
      incr changed
    }
  }
  detailed_route -output_drc $report -verbose 1
  set violations [ubd_route_count $report]
  utl::info FLW 158 "antenna repair: $changed nets changed, $violations violations"
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log

# nets still without wires get a global and a detailed route of their own
set unrouted [ubd_unrouted $block]
if { [llength $unrouted] > 0 } {
  utl::info FLW 161 "[llength $unrouted] nets without wires are routed: [lrange $unrouted 0 19]"
  global_route
  set saved [ubd_save_guides $block]
  set violations [ubd_route_nets $block $saved $unrouted $report]
  set unrouted [ubd_unrouted $block]
  if { [llength $unrouted] > 0 || $violations > 0 } {
    utl::warn FLW 163 "[llength $unrouted] nets without wires and $violations violations remain"
  }
}

filler_placement $::env(FILL_CELLS)
source $flow_dir/connect.tcl

orfs_write_db $out_dir/6_1_fill.odb
write_sdc $out_dir/6_1_fill.sdc
