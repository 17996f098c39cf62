# UBD_LEVEL=signoff/LEVEL UBD_WORK=DIR [UBD_ODB=... UBD_ACTIVITY=... UBD_PLACED=1] openroad -no_splash -threads 4 -exit scripts/breakdown/power.tcl
set level $::env(UBD_LEVEL)
set work $::env(UBD_WORK)
set placed [expr {[info exists ::env(UBD_PLACED)] && $::env(UBD_PLACED)}]
set database [expr {[info exists ::env(UBD_ODB)] ? $::env(UBD_ODB) : "$level/layout/final.odb"}]
set activity [expr {[info exists ::env(UBD_ACTIVITY)] ? $::env(UBD_ACTIVITY) : "$level/activity/activity.tcl"}]
set parasitics $level/parasitics/typ_1p20V_25C.spef
file mkdir $work

# libraries and design at the typical corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach library [lsort [glob $level/power/macro*.lib]] { read_liberty $library }
read_db $database
set block [ord::get_db_block]

# parasitics
if {$placed} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
}

# ports and activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $level/power/ports.sdc
switch -glob -- $activity {
  *.saif { read_saif $activity }
  *.vcd { read_vcd $activity }
  default {
    # sign-off's activity file fills an array in a namespace of its own, which must exist first
    namespace eval ::so {}
    source $activity
  }
}

puts "BREAKDOWN database $database"
puts "BREAKDOWN parasitics [expr {$placed ? {estimate_parasitics -placement} : $parasitics}]"
puts "BREAKDOWN activity $activity"
report_power -digits 6

# instances, pins and their activity
set scene [sta::cmd_scene]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set instances [open $work/instances.tsv w]
set pins [open $work/pins.tsv w]
puts $instances "instance\tmaster\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tliberty_area_um2\tlef_area_um2\tmacro"
puts $pins "instance\tpin\tdirection\tnet\tdensity\tduty\torigin\tregister_clock"
set registers {}
set unannotated 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set lef [[sta::sta_to_db_inst $inst] getMaster]
  set cell [$lef getName]
  set liberty [$inst liberty_cell]
  set liberty_area [expr {$liberty eq "NULL" ? 0.0 : [get_property $liberty area]}]
  set lef_area [expr {[$lef getWidth] * [$lef getHeight] / $dbu / $dbu}]
  set macro [$lef isBlock]
  puts $instances [join [list $name $cell {*}[sta::instance_power $inst $scene] $liberty_area $lef_area $macro] \t]

  set clocked 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set port [$pin liberty_port]
    set register_clock [expr {$port ne "NULL" && [get_property $port is_register_clock]}]
    if {$register_clock} { set clocked 1 }
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user"} { incr annotated } else { incr unannotated }
    puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] \
      [string map {\\ {}} [get_full_name $net]] $density $duty $origin $register_clock] \t]
  }
  if {$clocked && !$macro} { lappend registers $inst }
}
close $instances
puts "BREAKDOWN instances [llength [sta::network_leaf_instances]]"

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $pins [join [list "" [$bterm getName] [string tolower [$bterm getIoType]] [string map {\\ {}} [$net getName]] 0 0 port 0] \t]
}
close $pins
puts "BREAKDOWN pins annotated $annotated, not annotated $unannotated"

# The clock-pin share of every clocked cell is read from a second power pass in which
# every other pin of the cell stops toggling. Duty is kept so that the Liberty's when
# conditions weigh the clock pin's tables as in the first pass. Every duty is read
# before the first pin is set, because a query after a change propagates the
# activities of the whole design again.
set stopped {}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_register_clock]} continue
    lappend stopped $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $stopped { sta::set_power_pin_activity $pin 0 $duty }
set clocked [open $work/clock_pins.tsv w]
puts $clocked "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $registers {
  puts $clocked [join [list [string map {\\ {}} [get_full_name $inst]] {*}[sta::instance_power $inst $scene]] \t]
}
close $clocked
puts "BREAKDOWN clocked cells [llength $registers]"
