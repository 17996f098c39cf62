# Edits for flow/eco.tcl's last round, found on the routed database with
# sign-off's parasitics of the corners loaded and appended to the file
# UBD_FIX_LIST, a line each:
#   upsize INSTANCE MASTER   a tree buffer whose register loads (macros
#                            aside) see a clock slew over UBD_FIX_SLEW_PS at
#                            the typical corner
#   move INSTANCE NET        a register whose clock leaf near ubd_tracker or
#                            ubd_regs has too many sinks, onto a sibling leaf
#   split NET                such a leaf where no sibling has room
#   downsize INSTANCE MASTER a logic cell with setup slack to spare, for the
#                            area goal (UBD_FIX_CHECK area)
#   buffer INSTANCE          a driver with too slow a slew on a setup path
#                            that misses by sign-off's parasitics, at the slow
#                            corner
#   bypass INSTANCE          a tree buffer between its net and port registers
#                            that stand more than UBD_FIX_SKEW_NS after the
#                            mean clock arrival at the slow corner; its loads
#                            move onto its input net, which stays within
#                            Liberty's fanout limit of 8
# A register that no such edit serves is named in a warning (FLW-0191).
source $::env(SCRIPTS_DIR)/load.tcl
set sdc_file 6_final.sdc
if { ![file exists $::env(RESULTS_DIR)/$sdc_file] } {
  set sdc_file 6_1_fill.sdc
}
load_design 6_final.odb $sdc_file
set ::clock_tree_built 1
source $::env(UBD_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(UBD_ECO_PARASITICS)/${corner}_*.spef]
  if { [llength $spef] != 1 } {
    utl::error FLW 190 "no sign-off parasitics for corner $corner in $::env(UBD_ECO_PARASITICS)"
  }
  read_spef -corner $corner $spef
}
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set list [open $::env(UBD_FIX_LIST) a]

# Area recovery for the standard-cell area goal: logic cells whose worst
# setup slack is over UBD_FIX_DOWNSIZE_SLACK take the next smaller drive
# strength, largest saving first, until UBD_FIX_DOWNSIZE_UM2 are saved. The
# resizer's own recovery keeps no setup margin, and it times the nets that it
# changes by placement estimates. A cell whose load would be over half the
# smaller cell's limit keeps its size.
proc ubd_downsize { block limits scene min_slack hold_margin target list } {
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] } {
      continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isSequential] || [regexp {dly|tie|antenna|fill|decap|lgcp|dll|sdf|dfr} $name]
         || ![regexp {^(sg13g2_.*)_([0-9]+)$} $name -> family size] || $size < 2 } {
      continue
    }
    set smaller [$db findMaster ${family}_[expr {$size / 2}]]
    if { $smaller eq "NULL" || ![dict exists $limits [$smaller getName]] } {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend outputs $iterm
      }
    }
    if { [llength $outputs] != 1 } {
      continue
    }
    set net [[lindex $outputs 0] getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"]
    if { $pin eq "NULL" || $pin eq "" } {
      continue
    }
    set slack [get_property $pin slack_max]
    if { $slack eq "INF" || $slack < $min_slack } {
      continue
    }
    set load [expr {[[sta::find_net [$net getName]] capacitance $scene max] * 1e12}]
    if { $load > 0.5 * [dict get $limits [$smaller getName]] } {
      continue
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set driver [[$iterm getNet] getFirstOutput]
        if { $driver ne "NULL" } {
          lappend drivers [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        }
      }
    }
    set saving [expr {([$master getWidth] * [$master getHeight] - [$smaller getWidth] * [$smaller getHeight]) / 1e6}]
    lappend candidates [list $saving $inst $smaller $pin $drivers]
  }
  # each swap is timed again: a cell whose setup slack then falls under the
  # bound, or whose drivers' hold slack under the hold margin, takes its
  # size back
  set saved 0.0
  set resized 0
  set restored 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if { $saved >= $target } {
      break
    }
    lassign $candidate saving inst smaller pin drivers
    set master [$inst getMaster]
    $inst swapMaster $smaller
    set worst_hold 1.0
    foreach driver $drivers {
      set worst_hold [expr {min($worst_hold, [get_property $driver slack_min])}]
    }
    if { [get_property $pin slack_max] < $min_slack || $worst_hold < $hold_margin } {
      $inst swapMaster $master
      incr restored
      continue
    }
    puts $list "downsize [$inst getName] [$smaller getName]"
    set saved [expr {$saved + $saving}]
    incr resized
  }
  utl::info FLW 198 "[llength $candidates] cells could take a smaller size; $resized resized, $restored kept their size, [format %.0f $saved] um2 saved"
}

# the tree buffer that drives a register's clock pin, or NULL
proc ubd_clock_driver { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return NULL
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    return NULL
  }
  return [$driver getInst]
}

proc ubd_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

if { $::env(UBD_FIX_CHECK) eq "slew" } {
  set upsized [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set slew [expr {[get_property $pin slew_max] * 1e3}]
    if { $slew <= $::env(UBD_FIX_SLEW_PS) } {
      continue
    }
    set driver [ubd_clock_driver $pin]
    set name [sta::get_full_name $pin]
    if { $driver eq "NULL" || ![regexp {^(sg13g2_buf)_([0-9]+)$} [[$driver getMaster] getName] -> family size]
         || [[ord::get_db] findMaster ${family}_[expr {2 * $size}]] eq "NULL" } {
      utl::warn FLW 191 "clock slew [format %.1f $slew] ps at $name: no larger tree buffer drives it"
      continue
    }
    if { ![dict exists $upsized [$driver getName]] } {
      dict set upsized [$driver getName] ${family}_[expr {2 * $size}]
      puts $list "upsize [$driver getName] ${family}_[expr {2 * $size}]"
    }
    utl::info FLW 192 "clock slew [format %.1f $slew] ps at $name, driver [$driver getName]"
  }
  # Clock leaves that drive registers of ubd_tracker or ubd_regs keep room
  # for the two registers that revision B's ECO may add to each (at most 6
  # sinks, scripts/check_clock_leaves.py): a leaf over that gives its sink
  # nearest to a sibling leaf (same parent net) with room to that sibling,
  # which must keep that room afterwards.
  proc ubd_is_leaf_sink { iterm } {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm GCLK] eq "NULL"}]
  }
  proc ubd_is_near { iterm } {
    return [expr {[ubd_is_leaf_sink $iterm] && [regexp {^u_(tracker|regs)\.} [[$iterm getInst] getName]]}]
  }
  proc ubd_leaf_room { net } {
    set count 0
    set near 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr count
        if { [ubd_is_near $iterm] } {
          set near 1
        }
      }
    }
    return [list $count $near]
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"
         || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [ubd_leaf_room $net] count near
    set limit [expr {$near ? 6 : 8}]
    if { $count <= $limit } {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set siblings {}
    foreach iterm [$parent getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && $inst ne [$driver getInst] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        set sibling [[$inst findITerm X] getNet]
        lassign [ubd_leaf_room $sibling] sibling_count sibling_near
        lappend siblings [list $sibling $inst $sibling_count $sibling_near]
      }
    }
    set best ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![ubd_is_leaf_sink $iterm] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      foreach entry $siblings {
        # a sink near the tracker makes its new leaf one near the tracker too
        lassign $entry sibling buffer sibling_count sibling_near
        if { $sibling_count + 1 > (($sibling_near || [ubd_is_near $iterm]) ? 6 : 8) } {
          continue
        }
        lassign [$buffer getLocation] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $iterm [lindex $entry 0]]
        }
      }
    }
    if { $best eq "" } {
      if { [ubd_leaf_room $parent] ne "" && [lindex [ubd_leaf_room $parent] 0] < 8 } {
        puts $list "split [$net getName]"
        utl::info FLW 183 "clock leaf [$net getName] has $count sinks (at most $limit) and no sibling with room: split"
      } else {
        utl::warn FLW 191 "clock leaf [$net getName] has $count sinks (at most $limit), no sibling with room and no room beside it"
      }
      continue
    }
    lassign $best distance iterm sibling
    puts $list "move [[$iterm getInst] getName] [$sibling getName]"
    utl::info FLW 189 "clock leaf [$net getName] has $count sinks (at most $limit): [[$iterm getInst] getName] moves to [$sibling getName], [format %.1f [expr {$distance / 1000.0}]] um from its driver"
  }
} elseif { $::env(UBD_FIX_CHECK) eq "area" } {
  source [file dirname [file normalize [info script]]]/liberty_limits.tcl
  ubd_downsize $block [ubd_cap_limits [lindex $::env(SLOW_LIB_FILES) 0]] [sta::find_scene [lindex $::env(CORNERS) 0]] \
    $::env(UBD_FIX_DOWNSIZE_SLACK) $::env(HOLD_SLACK_MARGIN) $::env(UBD_FIX_DOWNSIZE_UM2) $list
} else {
  # A driver on a setup path under UBD_FIX_SETUP_NS whose output slew is over
  # UBD_FIX_BUFFER_SLEW_NS gets a buffer beside it for its whole net. The
  # resizer's estimate of such a net from placement is shorter than the
  # routed wire (run of commit 610b843: an xnor2_1 on the S-box paths with
  # 94 fF and 1.24 ns of slew, which its repair left at -0.13 ns).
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
      dict set buffered [$inst getName] 1
      puts $list "buffer [$inst getName]"
      utl::info FLW 186 "[get_full_name $pin] drives [format %.2f [get_property $pin slew_max]] ns of slew on a path to [get_full_name [get_property $path_end endpoint]], buffered"
    }
  }

  set mean [mean_clock_arrival clk]
  # registers on the paths of ports with a budget: the resets and the scan
  # ports have none in the functional mode
  set budget_inputs {}
  foreach port [all_inputs -no_clocks] {
    if { ![regexp {^(rst_n|presetn|scan_.*)$} [get_full_name $port]] } {
      lappend budget_inputs $port
    }
  }
  set ports [dict create]
  foreach path [find_timing_paths -from $budget_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ports [get_full_name [[get_property $path endpoint] instance]] 1
  }
  set budget_outputs {}
  foreach port [all_outputs] {
    if { ![string match scan_* [get_full_name $port]] } {
      lappend budget_outputs $port
    }
  }
  foreach path [find_timing_paths -to $budget_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 64 \
                   -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if { ![$start is_top_level_port] } {
      dict set ports [get_full_name [$start instance]] 1
    }
  }
  utl::info FLW 199 "[dict size $ports] registers on port paths, mean clock arrival [format %.3f $mean] ns"

  set bypassed [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    set cell [sta::get_full_name [$pin instance]]
    if { ![dict exists $ports $cell] } {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $rising clk] } {
      continue
    }
    set arrival [sta::time_sta_ui [lindex [dict get $rising clk] 1]]
    if { $arrival - $mean <= $::env(UBD_FIX_SKEW_NS) } {
      continue
    }
    set driver [ubd_clock_driver $pin]
    set fixed 0
    if { $driver ne "NULL" } {
      set input [[$driver findITerm A] getNet]
      set output [[$driver findITerm X] getNet]
      set upstream [$input getFirstOutput]
      if { [dict exists $bypassed [$driver getName]] } {
        set fixed 1
      } elseif { $upstream ne "NULL" && [string match sg13g2_buf_* [[[$upstream getInst] getMaster] getName]]
                 && [ubd_loads $input] - 1 + [ubd_loads $output] <= 8 } {
        dict set bypassed [$driver getName] 1
        puts $list "bypass [$driver getName]"
        set fixed 1
      }
    }
    set label [format "%.3f ns after the mean %.3f ns" [expr {$arrival - $mean}] $mean]
    if { $fixed } {
      utl::info FLW 193 "port register $name $label, bypass [$driver getName]"
    } else {
      utl::warn FLW 191 "port register $name $label: no tree buffer to bypass"
    }
  }
}
close $list
