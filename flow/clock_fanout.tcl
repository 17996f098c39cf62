# Clock tree nets split after the tree is built: sourced by flow/cts.tcl and flow/eco.tcl

# Clock nets driven by a tree buffer, each as {net driver-cell loads}, where
# every load is {x y iterm} of an input pin on the net
proc ubd_buffered_clock_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set master [[$driver getInst] getMaster]
    if { ![string match sg13g2_buf_* [$master getName]] } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    lappend nets [list $net $master $loads]
  }
  return $nets
}

# A new buffer of cell master at the centre of the loads, which move from
# net onto the buffer's output; the caller legalizes it
proc ubd_clock_buffer { block net master name loads } {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $branch
  }
}

# Clock nets over the Liberty fanout limit
# The tree builder can leave a root or a trunk buffer driving more loads than
# Liberty's fanout limit of 8 (run r3: the pclk root drove 16 leaf buffers).
# Each such net keeps its driver, and its loads are split by place into groups
# of at most the limit, each behind a new buffer of the driver's cell at the
# group's centre. The caller legalizes the new buffers.
proc ubd_split_clock_fanout { limit } {
  set block [ord::get_db_block]
  set added 0
  foreach entry [ubd_buffered_clock_nets $block] {
    lassign $entry net master loads
    set count [llength $loads]
    if { $count <= $limit } {
      continue
    }
    # groups along the longer side of the loads' box
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    for {set first 0} {$first < $count} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      ubd_clock_buffer $block $net $master "clkbuf_split_${added}_[$net getName]" $group
      incr added
    }
    utl::info FLW 131 "[$net getName]: $count loads split into $groups groups"
  }
  return $added
}

# Clock loads behind a macro wall
# No signal layer crosses a macro upright, so a clock net whose driver and
# some of its loads stand on either side of a macro row is routed round the
# row (run r4: a tree net of 1102 um for 430 um between its driver and the
# egress flops across the lower FIFO and key rows, 152.8 ps of clock slew at
# the typical corner on the one flop that it drove). A load is behind a wall
# when the upright run at its own x and the one at the driver's x both cross
# a macro. Where such loads of a net include a register, they move, at most
# the fanout limit of them, behind a new buffer of the driver's cell at their
# centre, so that no register hangs on the long wire. Nets that reach only
# tree buffers behind a wall are left alone: a buffer there would only add a
# stage to their subtrees.
proc ubd_upright_blocked { x y0 y1 macros } {
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $macros {
    lassign $box left bottom right top
    if { $x > $left && $x < $right && $top > $low && $bottom < $high } {
      return 1
    }
  }
  return 0
}

proc ubd_split_clock_walls { limit } {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added 0
  foreach entry [ubd_buffered_clock_nets $block] {
    lassign $entry net master loads
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    # loads behind a row above the driver and below it go behind separate
    # buffers: on run r1b a driver in the channel between the key store and
    # the lower FIFO row had flops on both sides behind one buffer, whose net
    # still ran round both rows (1.9 ns of clock slew)
    set sides [dict create above {} below {}]
    set registers [dict create above 0 below 0]
    foreach load $loads {
      lassign $load lx ly iterm
      if { [ubd_upright_blocked $lx $dy $ly $macros] && [ubd_upright_blocked $dx $dy $ly $macros] } {
        set side [expr { $ly > $dy ? "above" : "below" }]
        dict lappend sides $side $load
        if { [[[$iterm getInst] getMaster] isSequential] } {
          dict incr registers $side
        }
      }
    }
    foreach side {above below} {
      set behind [dict get $sides $side]
      if { [dict get $registers $side] == 0 || [llength $behind] > $limit } {
        continue
      }
      set name "clkbuf_wall_${added}_[$net getName]"
      ubd_clock_buffer $block $net $master $name $behind
      incr added
      utl::info FLW 132 "[$net getName]: [llength $behind] loads behind a macro row $side the driver moved behind $name"
    }
  }
  return $added
}

# Clock leaves spread over a wide area
# The tree builder places a leaf buffer at its H-tree point and the legalizer
# moves it out of a macro row, so that some leaves drive a few registers over
# up to 1 mm of wire (run r3, placement estimate: a buffer at the right end of
# the lower FIFO row drove delay-line flops 660 um along the channel above it,
# 0.42 ns of clock slew at the typical corner). On this kit's thin metals a
# clock wire has about 2.5 ohm/um, so a leaf keeps its registers within a few
# hundred um. The registers on a clock net that span, with its driver, more
# than 2 x diameter are grouped by place: a group holds at most limit
# registers within diameter of its first one on the same side of every macro
# row. A net of registers only, in one group, gets its driver moved to the
# group's centre; otherwise each
# group farther than diameter from the driver goes behind a new buffer of cell
# master at its centre. SRAM clock pins stay where flow/cts.tcl hung them (on
# run r4 one behind such a buffer came 0.32 ns later, and hold at the SRAMs'
# data inputs fell to -1.19 ns). The caller legalizes the moved and new
# cells.
proc ubd_span_blocked { x0 y0 x1 y1 macros } {
  expr {[ubd_upright_blocked $x0 $y0 $y1 $macros] && [ubd_upright_blocked $x1 $y0 $y1 $macros]}
}

proc ubd_split_clock_spread { limit diameter master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set reach [expr {int($diameter * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added 0
  set moved 0
  foreach entry [ubd_buffered_clock_nets $block] {
    lassign $entry net driver_master loads
    if { [llength $loads] == 0 } {
      continue
    }
    set registers {}
    foreach load $loads {
      set load_master [[[lindex $load 2] getInst] getMaster]
      if { [$load_master isSequential] && ![$load_master isBlock] } {
        lappend registers $load
      }
    }
    if { [llength $registers] == 0 } {
      continue
    }
    set leaf [expr {[llength $registers] == [llength $loads]}]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set xs [lmap load $registers {lindex $load 0}]
    set ys [lmap load $registers {lindex $load 1}]
    lappend xs $dx
    lappend ys $dy
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if { $span <= 2 * $reach } {
      continue
    }
    set groups {}
    foreach load [lsort -integer -index 0 $registers] {
      lassign $load lx ly
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        set group [lindex $groups $i]
        lassign [lindex $group 0] gx gy
        if { [llength $group] < $limit && abs($lx - $gx) <= $reach && abs($ly - $gy) <= $reach
             && ![ubd_span_blocked $gx $gy $lx $ly $macros] } {
          lset groups $i [linsert $group end $load]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list $load]
      }
    }
    if { $leaf && [llength $groups] == 1 } {
      set group [lindex $groups 0]
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      $driver setLocation $cx $cy
      incr moved
      continue
    }
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      if { abs($cx - $dx) + abs($cy - $dy) <= $reach && ![ubd_span_blocked $dx $dy $cx $cy $macros] } {
        continue
      }
      ubd_clock_buffer $block $net $master "clkbuf_spread_${added}_[$net getName]" $group
      incr added
    }
  }
  utl::info FLW 133 "spread clock leaves: $moved drivers moved to their registers, $added buffers added"
  return [list $moved $added]
}

# Detailed placement with the SRAM pin buffers free to move
# flow/macro_pins.tcl places each SRAM pin's buffer FIRM beside its pin, and
# timing repair may size it up in place: on run r4 the tree step's repair
# made two output buffers of u_grant_hist_lo sg13g2_buf_16, which then
# overlapped their neighbours, and the legalizer, which does not move FIRM
# cells, stopped (DPL-0033). They are PLACED for the legalizer and FIRM
# again after it.
proc ubd_detailed_placement {} {
  set firm {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
         && [string match *.pin_buffer_* [$inst getName]] } {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  detailed_placement
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
}
