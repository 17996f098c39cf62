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
