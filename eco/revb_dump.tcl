# cells, places, pins and nets of the loaded block, for eco/revb_cones.py
set dump [open $dump_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  set line [list inst [$inst getName] [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set mterm [$iterm getMTerm]
    lappend line [$mterm getName] [$mterm getIoType] [$net getName]
  }
  puts $dump [join $line "\t"]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && ![$net isSpecial] } {
    puts $dump [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    puts $dump [join [list clock [$net getName]] "\t"]
  }
  if { [$net isDoNotTouch] } {
    puts $dump [join [list fixed [$net getName]] "\t"]
  }
}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    puts $dump [join [list fixed [$inst getName]] "\t"]
  }
}
close $dump
