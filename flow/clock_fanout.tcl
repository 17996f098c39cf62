# Clock nets over the Liberty fanout limit
# The tree builder can leave a root or a trunk buffer driving more loads than
# Liberty's fanout limit of 8 (run r3: the pclk root drove 16 leaf buffers).
# Each such net keeps its driver, and its loads are split by place into groups
# of at most the limit, each behind a new buffer of the driver's cell at the
# group's centre. The caller legalizes the new buffers.
proc ubd_split_clock_fanout { limit } {
  set block [ord::get_db_block]
  set added 0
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
        set location [[$iterm getInst] getLocation]
        lappend loads [list [lindex $location 0] [lindex $location 1] $iterm]
      }
    }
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
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set name "clkbuf_split_${added}_[$net getName]"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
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
    lassign [[$driver getInst] getLocation] dx dy
    set behind {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] lx ly
      if { [ubd_upright_blocked $lx $dy $ly $macros] && [ubd_upright_blocked $dx $dy $ly $macros] } {
        lappend behind [list $lx $ly $iterm]
      }
    }
    set registers 0
    foreach load $behind {
      if { [[[[lindex $load 2] getInst] getMaster] isSequential] } {
        incr registers
      }
    }
    if { $registers == 0 || [llength $behind] > $limit } {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $behind {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set name "clkbuf_wall_${added}_[$net getName]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$sum_x / [llength $behind]}] [expr {$sum_y / [llength $behind]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $behind {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
    incr added
    utl::info FLW 132 "[$net getName]: [llength $behind] loads behind a macro row moved behind $name"
  }
  return $added
}
