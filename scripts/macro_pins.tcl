# macro signal pins of a routed database against their Liberty limits at the slow corner
# UBD_DB=... UBD_SPEF=... [UBD_SDC=...] [UBD_LIBS="..."] openroad -no_splash -threads 2 -exit scripts/macro_pins.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(UBD_DB)
set parasitics $::env(UBD_SPEF)
set constraints [expr {[info exists ::env(UBD_SDC)] ? $::env(UBD_SDC) : "$root/constraints/ubd_func.sdc"}]
set near_share 0.9

# design and slow corner
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(UBD_LIBS)]} {
  set libraries $::env(UBD_LIBS)
} else {
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
      }
    }
  }
}
foreach library [lsort -unique $libraries] { read_liberty $library }
read_spef $parasitics
set ::clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The timer's own limit report is read per net, so the figure and the limit
# are the ones it checks. Each row is "pin limit value slack (MET|VIOLATED)".
proc limit_rows {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -max_count 100000 -no_line_splits -digits 5
  set text [sta::redirect_string_end]
  set rows {}
  set section ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line in {"max slew" "max capacitance"}} {
      set section $line
      continue
    }
    if {$section ne "" && [regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value]} {
      dict set rows $section $pin [list $limit $value]
    }
  }
  return $rows
}

set failures {}
set records {}
set macros {}
set open_pins 0
set net_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $name
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_name "$name/[$mterm getName]"
    set direction [$mterm getIoType]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr open_pins
      if {$direction ne "OUTPUT"} { lappend failures "$pin_name: input pin not connected" }
      continue
    }
    set sta_pin [get_pins -quiet $pin_name]
    set sta_net [expr {$sta_pin eq "" ? "" : [get_nets -quiet -of_objects $sta_pin]}]
    if {$sta_pin eq "" || $sta_net in {"" NULL}} {
      lappend failures "$pin_name: not found by the timer"
      continue
    }
    set net_name [$net getName]
    if {![dict exists $net_rows $net_name]} { dict set net_rows $net_name [limit_rows $sta_net] }
    set rows [dict get $net_rows $net_name]
    set section [expr {$direction eq "OUTPUT" ? "max capacitance" : "max slew"}]
    if {![dict exists $rows $section]} {
      lappend failures "$pin_name: no $section section in the report for [$net getName]"
      continue
    }
    set key [get_full_name $sta_pin]
    if {![dict exists $rows $section $key]} {
      lappend failures "$pin_name: not in the $section report for [$net getName]"
      continue
    }
    lassign [dict get $rows $section $key] limit value
    if {!($limit > 0)} {
      lappend failures "$pin_name: no Liberty limit"
      continue
    }
    lappend records [list $name [$mterm getName] [expr {$direction eq "OUTPUT" ? "out" : "in"}] $net_name \
      [wire_length $net] $value $limit [expr {$value / $limit}]]
  }
}

# pin table, worst share of the limit first
puts [format "%-22s %-18s %-4s %-34s %8s %10s %10s %7s" macro pin dir net "wire um" value limit share]
foreach record [lsort -real -decreasing -index 7 $records] {
  lassign $record macro pin direction net length value limit share
  set unit [expr {$direction eq "out" ? "pF" : "ns"}]
  puts [format "%-22s %-18s %-4s %-34s %8.1f %7.4f %-2s %7.4f %-2s %6.1f%%" $macro $pin $direction \
    [string map {\\ {}} $net] $length $value $unit $limit $unit [expr {100.0 * $share}]]
}

# summary per macro
puts "\n[format "%-22s %6s %6s %6s  %-44s %6s %6s" macro pins read open worst share near]"
foreach macro [lsort $macros] {
  set mine [lsearch -all -inline -index 0 $records $macro]
  set inst [$block findInst $macro]
  set signal 0
  set unconnected 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr signal
    if {[$iterm getNet] eq "NULL"} { incr unconnected }
  }
  if {![llength $mine]} {
    puts [format "%-22s %6d %6d %6d  %-44s" $macro $signal 0 $unconnected "none read"]
    lappend failures "$macro: no pin read"
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 7 $mine] 0]
  set near [llength [lmap record $mine { if {[lindex $record 7] < $near_share} continue; set record }]]
  set figure [format "%s %s %.4f of %.4f" [lindex $worst 1] [lindex $worst 2] [lindex $worst 5] [lindex $worst 6]]
  puts [format "%-22s %6d %6d %6d  %-44s %5.1f%% %6d" $macro $signal [llength $mine] $unconnected $figure [expr {100.0 * [lindex $worst 7]}] $near]
}

puts "\n[llength $records] pins read on [llength $macros] macros, $open_pins outputs left open, [llength $failures] not read"
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures] || ![llength $records]} { exit 1 }
