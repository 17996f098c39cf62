foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_CHECK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns { value } {
  upvar #0 dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
proc worst { side args } {
  set slack ""
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [sta::time_sta_ui [$end slack]]
    if { $slack eq "" || $value < $slack } {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "null" : [format %.5f $slack]}]
}

# outline and notch
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
    set notch [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# ports
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports "\[\"[$bterm getName]\", \"[$bterm getIoType]\", \"[$bterm getSigType]\"\]"
}

# instances that a netlist without physical-only cells keeps
set logic 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $kept $name] } {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
      }
    }
    set physical [regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]
    dict set kept $name [expr {$signal && !$physical}]
  }
  incr logic [dict get $kept $name]
}

# timing as the models were written, then with the database's derates
set input [get_ports $::env(VIEWS_INPUT)]
set output [get_ports $::env(VIEWS_OUTPUT)]
set figures {}
foreach kind {nominal derated} {
  if { $kind eq "derated" } {
    source $::env(VIEWS_DERATES)
  }
  foreach {name side direction port} {input_setup max -from input input_hold min -from input
                                      output_setup max -to output output_hold min -to output} {
    lappend figures "\"${name}_slack[expr {$kind eq "derated" ? "_derated" : ""}]\": [worst $side $direction [set $port]]"
  }
}

set result [open $::env(VIEWS_RESULT) w]
puts $result "{"
puts $result "  \"die\": \[[microns [$die xMin]], [microns [$die yMin]], [microns [$die xMax]], [microns [$die yMax]]\],"
puts $result "  \"notch\": \[[join $notch {, }]\],"
puts $result "  \"logic_instances\": $logic,"
puts $result "  [join $figures ",\n  "],"
puts $result "  \"ports\": \[\n    [join $ports ",\n    "]\n  \]"
puts $result "}"
close $result
