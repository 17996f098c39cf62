set block [ord::get_db_block]

proc clock_source { iterm } {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver $pin
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A} } {
        set next $pin
      }
    }
    if { $next eq "" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc sole_follower { inst scan_set } {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return ""
  }
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads $pin
    }
  }
  if { [llength $loads] != 1 } {
    return ""
  }
  set load [lindex $loads 0]
  set other [$load getInst]
  if { [[$load getMTerm] getName] eq "D" && [dict exists $scan_set [$other getName]] } {
    return $other
  }
  return ""
}

proc output_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# registers by clock
# Chains never mix clocks: scan_in[0] to scan_in[6] take the clk registers,
# split by location, and scan_in[7] the pclk registers.
set scan_set [dict create]
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master findMTerm SCD] eq "NULL" } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { ![dict exists $domains $source] } {
    utl::error FLW 120 "scan register [$inst getName] is clocked from '$source'"
  }
  dict set scan_set [$inst getName] $inst
  dict lappend domains $source $inst
}

# synchronizer and shift stages travel with their leader
# A register whose output feeds only the next register's D is followed by that
# register in its chain, so that no chain leaves a synchronizer from its first
# stage, which would fail the crossing check.
set led {}
set next_stage [dict create]
dict for {name inst} $scan_set {
  set follower [sole_follower $inst $scan_set]
  if { $follower ne "" } {
    dict set next_stage $name $follower
    lappend led [$follower getName]
  }
}

proc unit_of { inst } {
  upvar next_stage next_stage
  set unit [list $inst]
  while { [dict exists $next_stage [[lindex $unit end] getName]] && [llength $unit] < 64 } {
    lappend unit [dict get $next_stage [[lindex $unit end] getName]]
  }
  return $unit
}

# serpentine order over 50 um bands
proc serpentine { insts } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / 50000)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains [dict create]
foreach {domain first count} {clk 0 7 pclk 7 1} {
  set leaders {}
  foreach inst [dict get $domains $domain] {
    if { [lsearch -exact $led [$inst getName]] < 0 } {
      lappend leaders $inst
    }
  }
  set order {}
  foreach leader [serpentine $leaders] {
    lappend order {*}[unit_of $leader]
  }
  # stages that only follow each other in a ring have no leader
  set ordered [dict create]
  foreach inst $order {
    dict set ordered [$inst getName] 1
  }
  foreach inst [dict get $domains $domain] {
    if { ![dict exists $ordered [$inst getName]] } {
      lappend order $inst
    }
  }
  set size [expr {int(ceil([llength $order] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $order [expr $chain * $size] [expr ($chain + 1) * $size - 1]]
    dict set chains [expr $first + $chain] $members
  }
}

# a split inside a unit moves the rest of the unit back into the earlier chain
for {set chain 0} {$chain < 6} {incr chain} {
  set members [dict get $chains $chain]
  while { [llength $members] > 0 && [dict exists $next_stage [[lindex $members end] getName]] } {
    set successor [dict get $next_stage [[lindex $members end] getName]]
    set rest [dict get $chains [expr $chain + 1]]
    if { [lindex $rest 0] ne $successor } {
      break
    }
    lappend members $successor
    dict set chains [expr $chain + 1] [lrange $rest 1 end]
  }
  dict set chains $chain $members
}

# stitch
set enable [port_net scan_en]
dict for {chain members} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $previous
  if { $tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0 } {
    foreach pin [$tied getITerms] {
      odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $tied
  }
  utl::info FLW 121 "scan chain $chain: [llength $members] registers"
}
