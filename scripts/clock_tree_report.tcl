# clock tree of a routed database: trunk, levels, branch types and what the insertion delay is made of
# UBD_DB=... UBD_SPEF=... [UBD_SDC=...] [UBD_CLOCK=clk] [UBD_LIBS="..."] openroad -no_splash -threads 2 -exit scripts/clock_tree_report.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(UBD_DB)
set parasitics $::env(UBD_SPEF)
set constraints [expr {[info exists ::env(UBD_SDC)] ? $::env(UBD_SDC) : "$root/constraints/ubd_func.sdc"}]
set clock_name [expr {[info exists ::env(UBD_CLOCK)] ? $::env(UBD_CLOCK) : "clk"}]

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

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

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
  return [microns $total]
}

# Sign-off takes each register's clock arrival midway between its early and late arrival.
proc arrival {name} {
  if {[info exists ::arrivals($name)]} { return $::arrivals($name) }
  set pin [get_pins -quiet $name]
  set ::arrivals($name) ""
  if {$pin ne ""} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early ne "" && $late ne "" && abs($late) < 1e6} { set ::arrivals($name) [expr {($early + $late) / 2.0}] }
  }
  return $::arrivals($name)
}

proc plain {name} { string map {\\ {}} $name }

proc place {inst} {
  set box [$inst getBBox]
  format "(%.0f, %.0f)" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}

proc stage_kind {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} { return gate }
  switch -regexp -- $name {
    {^clkload} { return dummy_load }
    {^clkbuf_wall_} { return wall_split }
    {^clkbuf_split_} { return fanout_split }
    {^delaybuf_} { return delay }
    {^clkbuf_leaf_} { return leaf }
    {^clkbuf_regs_} { return root }
    {^clkbuf_0_} { return root }
    {^clkbuf_\d+_\d+_0_} { return branch }
    {^clkbuf_\d+_\d+_\d+_} { return repeater }
    {^clkbuf_\d+_\d+__f_} { return fanout }
  }
  return other
}

proc is_tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} { return 1 }
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  expr {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]}
}

# tree walk
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clock port $clock_name" }
set port_net [$port getNet]
set tree_cells {}
set nets {}
set sinks {}
set pending [list [list $port_net {}]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net path
  dict set nets [$net getName] [list $net $path]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? "CLK" : "A"}]]} {
      set next [output_net $inst]
      lappend tree_cells $inst
      if {$next ne "NULL"} { lappend pending [list $next [concat $path [list $inst]]] }
    } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      lappend sinks [list $iterm $path]
    }
  }
}

# registers and macros
set registers {}
set macros {}
foreach entry $sinks {
  lassign $entry iterm path
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set time [arrival $name]
  if {$time eq ""} continue
  set kinds [lmap stage $path { stage_kind $stage }]
  if {[[$inst getMaster] isBlock]} {
    set branch macro
  } elseif {"gate" in $kinds} {
    set gate [lindex $path [lsearch $kinds gate]]
    set branch "gated [regsub {\.u_clock_gate\.u_cell$|\.u_cell$} [$gate getName] {}]"
  } elseif {"wall_split" in $kinds} {
    set branch "wall split"
  } elseif {"fanout_split" in $kinds} {
    set branch "fanout split"
  } elseif {"delay" in $kinds} {
    set branch "delayed"
  } else {
    set branch "register tree"
  }
  set record [list [plain $name] $time [llength $path] [plain $branch] $path $inst]
  if {[[$inst getMaster] isBlock]} { lappend macros $record } else { lappend registers $record }
}
if {![llength $registers]} { error "no register reached from $clock_name" }

set times [lmap record $registers { lindex $record 1 }]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set ordered [lsort -real -index 1 $registers]
set earliest [lindex $ordered 0]
set latest [lindex $ordered end]
puts "clock $clock_name: [llength $registers] registers, [llength $macros] macro clock pins, [llength $tree_cells] tree cells, [dict size $nets] nets"
puts [format "insertion delay (mean) %.3f ns, skew %.3f ns, earliest %.3f ns, latest %.3f ns" \
  $mean [expr {[lindex $latest 1] - [lindex $earliest 1]}] [lindex $earliest 1] [lindex $latest 1]]

# port registers, as the sign-off port skew check counts them
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq $clock_name} continue
  set pins [get_ports -quiet [$bterm getName]]
  if {$pins eq ""} continue
  set found [expr {[$bterm getIoType] eq "OUTPUT" ? [get_fanin -to $pins -startpoints_only -flat] : [get_fanout -from $pins -endpoints_only -flat]}]
  foreach pin $found {
    set instance [get_property $pin full_name]
    regsub {/[^/]+$} $instance {} instance
    dict set port_registers $instance 1
  }
}
set worst_port ""
set worst_offset 0.0
foreach record $registers {
  set instance [regsub {/[^/]+$} [lindex $record 0] {}]
  if {![dict exists $port_registers $instance]} continue
  set offset [expr {abs([lindex $record 1] - $mean)}]
  if {$offset > $worst_offset} {
    set worst_offset $offset
    set worst_port $record
  }
}
if {$worst_port ne ""} {
  puts [format "port skew %.3f ns on %s at %.3f ns (%d port registers)" $worst_offset [lindex $worst_port 0] [lindex $worst_port 1] [dict size $port_registers]]
}

# trunk
puts "\ntrunk from port $clock_name (wire [format %.0f [wire_length $port_net]] um on the port net, [llength [lmap i [$port_net getITerms] {if {![$i isInputSignal]} continue; set i}]] loads)"
puts [format "  %-34s %-16s %12s %8s %8s" "first cell" "cell" "place um" "wire um" "ns"]
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set wire [wire_length $port_net]
  set count 0
  while {[is_tree_cell $inst]} {
    incr count
    set net [output_net $inst]
    set loads [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]
    if {[llength $loads] != 1 || ![is_tree_cell [[lindex $loads 0] getInst]]} break
    set wire [expr {$wire + [wire_length $net]}]
    set inst [[lindex $loads 0] getInst]
  }
  set first [$iterm getInst]
  puts [format "  %-34s %-16s %12s %8.0f %8.3f   %d cells to %s, first branch of %d loads" \
    [$first getName] [[$first getMaster] getName] [place $first] $wire [arrival [output_pin $inst]] $count [$net getName] [llength $loads]]
}

# levels
puts "\nlevels (cells between the port and the register)"
puts [format "  %6s %8s %8s %8s" level registers min max]
set by_level {}
foreach record $registers { dict lappend by_level [lindex $record 2] [lindex $record 1] }
foreach level [lsort -integer [dict keys $by_level]] {
  set values [dict get $by_level $level]
  puts [format "  %6d %8d %8.3f %8.3f" $level [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set levels [dict create]
foreach cell $tree_cells { dict lappend levels [stage_kind $cell] $cell }
puts "tree cells by kind: [join [lmap kind [lsort [dict keys $levels]] { format "%s %d" $kind [llength [dict get $levels $kind]] }] {, }]"

# branch types
puts "\narrival by branch type"
puts [format "  %-36s %6s %8s %8s %8s  %s" branch pins min mean max "earliest / latest pin and place"]
set branches {}
foreach record [concat $registers $macros] { dict lappend branches [lindex $record 3] $record }
foreach branch [lsort [dict keys $branches]] {
  set group [lsort -real -index 1 [dict get $branches $branch]]
  set values [lmap record $group { lindex $record 1 }]
  set low [lindex $group 0]
  set high [lindex $group end]
  puts [format "  %-36s %6d %8.3f %8.3f %8.3f  %s %s / %s %s" $branch [llength $group] [lindex $low 1] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $high 1] \
    [lindex $low 0] [place [lindex $low 5]] [lindex $high 0] [place [lindex $high 5]]]
}

# wall splits
foreach cell [dict get [dict merge {wall_split {}} $levels] wall_split] {
  set net [output_net $cell]
  set loads [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]
  puts [format "wall split %s at %s: %d loads, wire %.0f um, output %.3f ns" [$cell getName] [place $cell] \
    [llength $loads] [wire_length $net] [arrival [output_pin $cell]]]
}

# contributors
# Each stage is the arrival at a cell's output less the one at the stage before,
# so the wire up to the cell counts with it.
proc stages {record} {
  lassign $record name time depth branch path
  set rows {}
  set before 0.0
  set input_net [[ord::get_db_block] findBTerm $::clock_name]
  set input_net [$input_net getNet]
  foreach cell $path {
    set after [arrival [output_pin $cell]]
    lappend rows [list [plain [$cell getName]] [stage_kind $cell] [[$cell getMaster] getName] [place $cell] [wire_length $input_net] [expr {$after - $before}]]
    set before $after
    set input_net [output_net $cell]
  }
  lappend rows [list $name sink "" "" [wire_length $input_net] [expr {$time - $before}]]
  return $rows
}

foreach {label record} [list latest $latest earliest $earliest] {
  puts [format "\n%s register %s at %.3f ns, %s, %d cells" $label [lindex $record 0] [lindex $record 1] [lindex $record 3] [lindex $record 2]]
  puts [format "  %-52s %-12s %-16s %14s %8s %7s" stage kind cell "place um" "wire um" ns]
  foreach row [stages $record] {
    puts [format "  %-52s %-12s %-16s %14s %8.0f %7.3f" {*}$row]
  }
}

# longest nets
puts "\nlongest clock nets"
puts [format "  %-44s %-12s %6s %8s %8s %8s" net driver loads "wire um" "out ns" "load ns"]
set lengths {}
dict for {name entry} $nets {
  set net [lindex $entry 0]
  lappend lengths [list $net [wire_length $net]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $lengths] 0 11] {
  lassign $entry net length
  set driver [$net getFirstOutput]
  set loads [lmap load [$net getITerms] { if {![$load isInputSignal]} continue; set load }]
  set latest_load [tcl::mathfunc::max {*}[lmap load $loads { set t [arrival "[[$load getInst] getName]/[[$load getMTerm] getName]"]; if {$t eq ""} continue; set t }]]
  if {$driver eq "NULL"} {
    set kind port
    set out 0.0
  } else {
    set kind [stage_kind [$driver getInst]]
    set out [arrival [output_pin [$driver getInst]]]
  }
  puts [format "  %-44s %-12s %6d %8.0f %8.3f %8.3f" [plain [$net getName]] $kind [llength $loads] $length $out $latest_load]
}

puts "\nshare of the insertion delay by stage kind (mean over registers)"
set shares {}
set counted {}
foreach record $registers {
  set before 0.0
  foreach cell [lindex $record 4] {
    set key [stage_kind $cell]
    set after [arrival [output_pin $cell]]
    dict incr counted $key 0
    dict set shares $key [expr {[dict exists $shares $key] ? [dict get $shares $key] + $after - $before : $after - $before}]
    set before $after
  }
  dict set shares sink_wire [expr {[dict exists $shares sink_wire] ? [dict get $shares sink_wire] + [lindex $record 1] - $before : [lindex $record 1] - $before}]
}
set total [llength $registers]
puts [format "  %-14s %8s %8s" kind ns share]
foreach {kind value} [lsort -stride 2 -index 1 -real -decreasing $shares] {
  puts [format "  %-14s %8.3f %7.1f%%" $kind [expr {$value / $total}] [expr {100.0 * $value / $total / $mean}]]
}
