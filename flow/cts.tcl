# SRAM clocks onto the register tree
# Each SRAM is clocked from the tree net two buffers above the leaf of one of
# its read capture registers, so that its clock edge comes before theirs. The
# net moves further up while it would exceed the Liberty fanout limit of 8.
proc capture_clock_net { macro } {
  foreach iterm [$macro getITerms] {
    if { ![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if { [[$load getMTerm] getName] eq "D" && [[$inst getMaster] isSequential] } {
            return [[$inst findITerm CLK] getNet]
          }
          if { [$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return "NULL"
}

proc parent_clock_net { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" } {
    return "NULL"
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

if { [info exists ::ubd_sram_clock_pins] } {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm $::ubd_sram_clock_pins {
    set net [capture_clock_net [$iterm getInst]]
    for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
      set net [parent_clock_net $net]
    }
    while { $net ne "NULL" && [load_count $net] >= 8 } {
      set net [parent_clock_net $net]
    }
    if { $net eq "NULL" } {
      set net $root
    }
    $iterm connect $net
  }
}

# clock loads behind a macro row, and clock nets over the fanout limit, split
# before the buffers are legalized
# No signal layer crosses a macro row, and the tree builder does not see the
# rows: on run c1 a leaf of a delay-line entry's tree drove flops on both
# sides of the key store row over 3 mm of wire, with 1.38 ns of clock slew.
source [file join [file dirname [info script]] clock_fanout.tcl]
ubd_split_clock_walls 8
ubd_split_clock_spread 8 150 sg13g2_buf_4
ubd_split_clock_fanout 8

# scan chains stitched again by clock leaf, their ends on registers whose
# clock arrives near the mean of their clock's port registers, by placement
# estimates
estimate_parasitics -placement
set ::ubd_scan_arrivals [dict create]
set ::ubd_scan_target 0.0
source [file join [file dirname [info script]] scan_leaves.tcl]
set port_registers [ubd_port_registers [ord::get_db_block]]
foreach clock {clk pclk} {
  set arrivals {}
  set sum 0.0
  set count 0
  foreach reg [all_registers -clock $clock -cells] {
    set pin [get_pins -of_objects $reg -filter "is_clock"]
    if { [llength $pin] != 1 } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      continue
    }
    set name [[sta::sta_to_db_inst $reg] getName]
    lappend arrivals $name $arrival
    if { [dict exists $port_registers $name] } {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 185 "no port register found on clock $clock"
  }
  set mean [expr {$sum / $count}]
  utl::info FLW 186 [format "clock %s: mean arrival %.3f ns at %d port registers" $clock $mean $count]
  foreach {name arrival} $arrivals {
    dict set ::ubd_scan_arrivals $name [expr {$arrival - $mean}]
  }
}
ubd_scan_by_leaves 8

# port budgets against the built tree
# The SDC places port delays at the mean clock arrival once the tree exists,
# so it is read again here, before timing repair.
set ::clock_tree_built 1
source $::env(UBD_SDC)
estimate_parasitics -placement

repair_timing_helper
ubd_detailed_placement
check_placement -verbose
global_connect
