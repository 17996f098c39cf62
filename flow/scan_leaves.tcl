# Scan chains ordered by clock leaf: sourced by flow/cts.tcl once the tree is built
#
# flow/scan.tcl stitches each chain by place before the tree exists, so that
# neighbours in a chain hang on different leaves and often on different gated
# trees. Their skew then falls on the scan data pins: on run c1, 1,788 of the
# 2,966 hold buffers ended on SCD. Here each chain keeps its registers, its
# scan_in and its scan_out, and is stitched again leaf by leaf: the leaves in
# a serpentine over 50 um bands, and the registers of a leaf in a serpentine
# too. A register whose output feeds the next register's D stays in front of
# it, so that synchronizer and shift stages keep their order.

# the buffer-like cells that timing repair puts on a scan path
proc ubd_scan_buffer { inst } {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# The scan input or bterm that a net reaches through buffers: {iterm} of the
# one SCD pin found, {bterm} of a scan_out port, or an error
proc ubd_scan_next { net } {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] } {
    set next {}
    foreach current $nets {
      if { [dict exists $seen [$current getId]] } {
        continue
      }
      dict set seen [$current getId] 1
      foreach bterm [$current getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          lappend found [list port $bterm $current]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq "SCD" } {
          lappend found [list register $iterm $current]
        } elseif { [ubd_scan_buffer $inst] } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if { [llength $found] != 1 } {
    utl::error FLW 173 "scan path from [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc ubd_serpentine_key { x y } {
  set band [expr { int($y / 50000) }]
  return [list $band [expr { $band % 2 ? -$x : $x }]]
}

proc ubd_order_serpentine { items } {
  # items: {x y payload}
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    lassign [ubd_serpentine_key $x $y] band key
    lappend keyed [list $band $key $payload]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# {x y items}: items {x y payload} with their mean place
proc ubd_centre { items } {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set count [llength $items]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $items]
}

# the id of the net that drives a clock net's driver, or of the net itself
# where its driver is a port
proc ubd_clock_parent { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return [$net getId]
  }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL" } {
      return [[$iterm getNet] getId]
    }
  }
  return [$net getId]
}

# Each logic input and output port, with the driver that it sees through
# buffers: the stitch must leave all of them as they were
proc ubd_logic_sources { block } {
  set sources [dict create]
  foreach inst [$block getInsts] {
    if { [ubd_scan_buffer $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [$iterm getNet] eq "NULL" } {
        continue
      }
      dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [ubd_source [$iterm getNet]]
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && ![string match scan_out* [$bterm getName]] } {
      dict set sources "port [$bterm getName]" [ubd_source [$bterm getNet]]
    }
  }
  return $sources
}

proc ubd_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set ports [$net getBTerms]
      return [expr { [llength $ports] ? "port [[lindex $ports 0] getName]" : "none" }]
    }
    set inst [$driver getInst]
    if { ![ubd_scan_buffer $inst] } {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "" } {
      return "none"
    }
    set net $input
  }
  return "deep"
}

# Registers on port paths: those that an input reaches, and those that reach
# an output, through combinational cells only; clocks, resets and the test
# controls, which case analysis or the constraints leave without budgets,
# aside. A dict by instance name.
proc ubd_port_registers { block } {
  set found [dict create]
  set skip {clk pclk rst_n presetn scan_en scan_mode}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getName] in $skip || [$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  set seen [dict create]
  while { [llength $forward] } {
    set next {}
    foreach net $forward {
      if { [dict exists $seen [$net getId]] } {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          continue
        }
        if { [$master isSequential] } {
          dict set found [$inst getName] 1
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend next [$out getNet]
          }
        }
      }
    }
    set forward $next
  }
  set seen [dict create]
  while { [llength $backward] } {
    set next {}
    foreach net $backward {
      if { [dict exists $seen [$net getId]] } {
        continue
      }
      dict set seen [$net getId] 1
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] } {
        dict set found [$inst getName] 1
        continue
      }
      foreach in [$inst getITerms] {
        if { [$in isInputSignal] && [$in getNet] ne "NULL" } {
          lappend next [$in getNet]
        }
      }
    }
    set backward $next
  }
  return $found
}

# The chain's first and last registers are port registers, whose clock
# arrivals sign-off holds within 0.5 ns of the mean of all port registers: on
# run r1b a chain ended on a delay-line register 1.66 ns after that mean at
# the slow corner. Where ::ubd_scan_arrivals gives each register's clock
# arrival (a dict by instance name) and ::ubd_scan_target the arrival to aim
# at, the serpentine of units is rotated so that its ends are the pair of
# neighbours nearest that arrival; the one hop from the old end to the old
# start joins the rest.
proc ubd_scan_rotate { units chain } {
  if { ![info exists ::ubd_scan_arrivals] || [llength $units] < 2 } {
    return $units
  }
  set target $::ubd_scan_target
  set best -1
  set best_cost 0
  set count [llength $units]
  for { set k 0 } { $k < $count } { incr k } {
    set first [[lindex $units $k 0] getName]
    set last [[lindex $units [expr {($k + $count - 1) % $count}] end] getName]
    if { ![dict exists $::ubd_scan_arrivals $first] || ![dict exists $::ubd_scan_arrivals $last] } {
      continue
    }
    set cost [expr {max(abs([dict get $::ubd_scan_arrivals $first] - $target),
                        abs([dict get $::ubd_scan_arrivals $last] - $target))}]
    if { $best < 0 || $cost < $best_cost } {
      set best $k
      set best_cost $cost
    }
  }
  if { $best < 0 } {
    utl::error FLW 183 "scan chain $chain: no clock arrival known for its registers"
  }
  utl::info FLW 184 [format "scan chain %d: ends %.3f ns from the target arrival (rotated by %d of %d units)" \
    $chain $best_cost $best $count]
  return [concat [lrange $units $best end] [lrange $units 0 [expr {$best - 1}]]]
}

proc ubd_scan_by_leaves { chains } {
  set block [ord::get_db_block]
  set ::ubd_scan_old_nets {}
  set sources_before [ubd_logic_sources $block]
  set moved 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if { $in_port eq "NULL" || [$in_port getNet] eq "NULL" } {
      utl::error FLW 174 "scan_in\[$chain\] has no net"
    }
    # the chain as it stands
    set members {}
    set net [$in_port getNet]
    set first_net ""
    while { 1 } {
      lassign [ubd_scan_next $net] kind object reached
      if { $kind eq "port" } {
        set last_net $reached
        set out_port $object
        break
      }
      if { $first_net eq "" } {
        set first_net $reached
      }
      set inst [$object getInst]
      lappend members $inst
      set net [[$inst findITerm Q] getNet]
      if { [llength $members] > 20000 } {
        utl::error FLW 175 "scan chain $chain does not end"
      }
    }
    # the pin or port that takes the chain's end off the last Q net: the port
    # itself, or the input of the first buffer towards it that only leads to
    # the port; a buffer that also drives logic stays where it is
    set last_q [[[lindex $members end] findITerm Q] getNet]
    set end_load $out_port
    set net $last_net
    while { $net ne $last_q } {
      set others 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && $iterm ne $end_load } {
          incr others
        }
      }
      if { $others > 0 || ([llength [$net getBTerms]] > 0 && $end_load ne $out_port) } {
        break
      }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![ubd_scan_buffer [$driver getInst]] } {
        utl::error FLW 176 "scan chain $chain: end of the chain not found from [$last_net getName]"
      }
      set end_load ""
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          set end_load $iterm
        }
      }
      set net [$end_load getNet]
    }
    # units: a register followed by the one whose D its Q drives
    set units {}
    set unit {}
    foreach inst $members {
      if { [llength $unit] } {
        set previous [lindex $unit end]
        set linked 0
        foreach iterm [[[$previous findITerm Q] getNet] getITerms] {
          if { [$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "D" } {
            set linked 1
          }
        }
        if { !$linked } {
          lappend units $unit
          set unit {}
        }
      }
      lappend unit $inst
    }
    lappend units $unit
    # units by the clock net of their first register, and those leaves by
    # the net that drives the leaf's driver, so that a chain passes from a
    # leaf to a sibling where it can
    set leaves [dict create]
    set parents [dict create]
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      lassign [[lindex $unit 0] getLocation] x y
      if { ![dict exists $leaves [$leaf getId]] } {
        dict set parents [$leaf getId] [ubd_clock_parent $leaf]
      }
      dict lappend leaves [$leaf getId] [list $x $y $unit]
    }
    set branches [dict create]
    dict for {leaf items} $leaves {
      dict lappend branches [dict get $parents $leaf] [ubd_centre $items]
    }
    set unit_order {}
    foreach leaf_groups [ubd_order_serpentine [dict values [dict map {parent groups} $branches {
        set groups [ubd_centre $groups] }]]] {
      foreach items [ubd_order_serpentine $leaf_groups] {
        foreach unit [ubd_order_serpentine $items] {
          lappend unit_order $unit
        }
      }
    }
    set unit_order [ubd_scan_rotate $unit_order $chain]
    set order [concat {*}$unit_order]
    if { [llength $order] != [llength $members] } {
      utl::error FLW 177 "scan chain $chain: [llength $order] registers ordered of [llength $members]"
    }
    # stitch again
    set previous $first_net
    foreach inst $order {
      set scd [$inst findITerm SCD]
      if { [$scd getNet] ne $previous } {
        lappend ::ubd_scan_old_nets [[$scd getNet] getName]
        $scd disconnect
        $scd connect $previous
        incr moved
      }
      set previous [[$inst findITerm Q] getNet]
    }
    if { $previous ne $last_q } {
      if { $end_load eq $out_port } {
        $out_port disconnect
        $out_port connect $previous
      } else {
        $end_load disconnect
        $end_load connect $previous
      }
    }
    utl::info FLW 178 "scan chain $chain: [llength $order] registers on [dict size $leaves] leaves"
  }
  # buffers of the old paths that now drive nothing
  set removed 0
  set nets $::ubd_scan_old_nets
  while { [llength $nets] } {
    set next {}
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if { $net eq "NULL" || [llength [$net getBTerms]] } {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      set driver [$net getFirstOutput]
      if { $loads > 0 || $driver eq "NULL" || ![ubd_scan_buffer [$driver getInst]] } {
        continue
      }
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend next [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set nets $next
  }
  utl::info FLW 179 "$moved scan inputs stitched again, $removed buffers left without loads removed"
  set changed 0
  dict for {pin source} [ubd_logic_sources $block] {
    if { ![dict exists $sources_before $pin] || [dict get $sources_before $pin] ne $source } {
      if { [incr changed] <= 10 } {
        utl::warn FLW 182 "$pin now sees $source"
      }
    }
  }
  if { $changed > 0 || [dict size $sources_before] != [dict size [ubd_logic_sources $block]] } {
    utl::error FLW 181 "the scan stitch changed $changed logic inputs or outputs"
  }
}
