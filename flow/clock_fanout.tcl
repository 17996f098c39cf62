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
