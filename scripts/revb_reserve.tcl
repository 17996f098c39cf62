# reserve for revision B on a routed database: verdict loop slack, free sites and clock leaf sinks near the tracker and registers
# UBD_DB=... UBD_SPEF=... [UBD_SDC=...] [UBD_LIBS="..."] [UBD_ALL_LEAVES=1] openroad -no_splash -threads 2 -exit scripts/revb_reserve.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(UBD_DB)
set parasitics $::env(UBD_SPEF)
set constraints [expr {[info exists ::env(UBD_SDC)] ? $::env(UBD_SDC) : "$root/constraints/ubd_func.sdc"}]
set required_slack 1.2
set leaf_limit 6
set units {u_tracker u_regs}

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
puts "database $database"
puts "parasitics $parasitics"
puts "constraints $constraints"
puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

proc group_name {name} { regsub -all {\[[0-9]+\]} [regsub {/[^/]+$} $name {}] {[*]} }

# verdict loop
# The loop is found from the netlist: its results are the registers that the
# head pointer reaches in one cycle, and its inputs are the registers that feed
# the open flag. Scan data pins are left out, because scan_en is held low.
set head [get_cells -quiet {u_tracker.head_slot*}]
set verdict [get_pins -quiet {u_tracker.track_open*/D}]
if {$head eq "" || $verdict eq ""} { error "verdict loop registers not found (u_tracker.head_slot, u_tracker.track_open)" }
set results {}
foreach pin [get_fanout -from [get_pins -of_objects $head -filter "direction==output"] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] ni {SCD SCE}} { lappend results $pin }
}
set inputs [get_fanin -to $verdict -startpoints_only -flat]
set loop_cells [concat [get_cells -of_objects $results] [get_cells -of_objects [lmap pin $inputs { if {[$pin is_top_level_port]} continue; set pin }]]]
set loop_cells [get_cells [lsort -unique [lmap cell $loop_cells { get_full_name $cell }]]]

puts "\nverdict loop registers"
set groups {}
foreach pin $inputs {
  if {[$pin is_top_level_port]} continue
  dict lappend groups [group_name [get_full_name $pin]] [list input [get_cells -of_objects $pin]]
}
foreach pin $results { dict lappend groups [group_name [get_full_name $pin]] [list result [get_cells -of_objects $pin]] }
puts [format "  %-42s %6s %7s %12s" register inputs results "worst in ns"]
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set worst ""
  foreach member $members {
    foreach pin [get_pins -of_objects [lindex $member 1] -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] ne "D"} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
  }
  set roles [lmap member $members { lindex $member 0 }]
  puts [format "  %-42s %6d %7d %12s" $group [llength [lsearch -all $roles input]] [llength [lsearch -all $roles result]] \
    [expr {$worst eq "" ? "-" : [format %.3f $worst]}]]
}

proc worst_path {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set best ""
  foreach path $paths {
    if {$best eq "" || [get_property $path slack] < [get_property $best slack]} { set best $path }
  }
  return $best
}

set verdict_checks [list \
  "through the loop (loop inputs to loop results)" [list -from $inputs -to $results] \
  "ending at loop registers" [list -to $loop_cells] \
  "starting from loop registers" [list -from $loop_cells]]
set summary {}
foreach {label options} $verdict_checks {
  set path [worst_path {*}$options]
  if {$path eq ""} {
    puts "\nno path $label"
    continue
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend summary [list $label $slack $start $end]
  puts [format "\nworst setup slack %s: %.3f ns (%s 1.2 ns)" $label $slack [expr {$slack >= $required_slack ? "meets" : "short of"}]]
  report_checks -path_delay max -format full -fields {slew cap fanout} -digits 3 \
    -from [get_property $path startpoint] -to [get_property $path endpoint]
}

# free sites
# Filler cells count as free, because an ECO removes them; decoupling and
# antenna cells count as taken.
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

set site_area 0.0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {$site_area == 0.0} { set site_area [expr {[microns [[$row getSite] getWidth]] * [microns [[$row getSite] getHeight]]}] }
}
set taken {}
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set rect [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  lappend taken $rect
  set name [$inst getName]
  foreach unit $units {
    if {[string first "$unit." $name] == 0} { dict lappend members $unit $rect }
  }
}

proc overlap {rects box} {
  lassign $box left bottom right top
  set area 0.0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set width [expr {min($x1, $right) - max($x0, $left)}]
    set height [expr {min($y1, $top) - max($y0, $bottom)}]
    if {$width > 0 && $height > 0} { set area [expr {$area + $width * $height}] }
  }
  return $area
}

proc overlap_filter {rects box} {
  lassign $box left bottom right top
  lmap rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 <= $left || $x0 >= $right || $y1 <= $bottom || $y0 >= $top} continue
    set rect
  }
}

puts "\nfree placement sites (site [format %.4f $site_area] um2, fillers counted free)"
puts [format "  %-10s %-26s %-34s %10s %10s %10s %8s %6s" unit box "extent um" "row um2" "taken um2" "free um2" sites free]
foreach unit $units {
  if {![dict exists $members $unit]} {
    puts "  $unit: no placed cells"
    continue
  }
  set rects [dict get $members $unit]
  set xs0 [lmap rect $rects { lindex $rect 0 }]
  set ys0 [lmap rect $rects { lindex $rect 1 }]
  set xs1 [lmap rect $rects { lindex $rect 2 }]
  set ys1 [lmap rect $rects { lindex $rect 3 }]
  set bounds [list [tcl::mathfunc::min {*}$xs0] [tcl::mathfunc::min {*}$ys0] [tcl::mathfunc::max {*}$xs1] [tcl::mathfunc::max {*}$ys1]]
  set cx [expr {([tcl::mathop::+ {*}$xs0] + [tcl::mathop::+ {*}$xs1]) / (2.0 * [llength $rects])}]
  set cy [expr {([tcl::mathop::+ {*}$ys0] + [tcl::mathop::+ {*}$ys1]) / (2.0 * [llength $rects])}]
  puts [format "  %s: %d named cells, bounding box (%.0f, %.0f) to (%.0f, %.0f), centroid (%.0f, %.0f)" \
    $unit [llength $rects] {*}$bounds $cx $cy]
  lassign $bounds x0 y0 x1 y1
  set near [overlap_filter $taken [list [expr {$x0 - 200}] [expr {$y0 - 200}] [expr {$x1 + 200}] [expr {$y1 + 200}]]]
  set boxes [list "bounding box" $bounds]
  foreach margin {50 100 200} {
    lassign $bounds x0 y0 x1 y1
    lappend boxes "bounding box + $margin" [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  foreach side {50 100 200} {
    set half [expr {$side / 2.0}]
    lappend boxes "centroid $side x $side" [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
  }
  foreach {label box} $boxes {
    set row_area [overlap $rows $box]
    set used [overlap $near $box]
    set free [expr {$row_area - $used}]
    puts [format "  %-10s %-26s %-34s %10.0f %10.0f %10.0f %8.0f %5.1f%%" $unit $label \
      [format "(%.0f, %.0f) to (%.0f, %.0f)" {*}$box] $row_area $used $free [expr {$free / $site_area}] \
      [expr {$row_area > 0 ? 100.0 * $free / $row_area : 0.0}]]
  }
}

# clock leaves
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL" || [$master isBlock]} continue
  set name [$inst getName]
  set near 0
  foreach unit $units {
    if {[string first "$unit." $name] == 0} { set near 1 }
  }
  if {!$near} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  dict lappend leaves [[$clock getNet] getName] $name
}
set histogram {}
set over {}
puts "\nclock leaves driving registers of [join $units { and }] (limit $leaf_limit sinks)"
set listing {}
foreach net_name [lsort [dict keys $leaves]] {
  set net [$block findNet $net_name]
  set sinks 0
  set registers 0
  set dummies 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} { incr registers }
    if {[string match clkload* [[$iterm getInst] getName]]} { incr dummies }
  }
  set driver [$net getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  dict incr histogram $sinks
  if {$sinks > $leaf_limit} { lappend over $net_name }
  lappend listing [list [string map {\\ {}} $net_name] $driver_name $sinks $registers $dummies [llength [dict get $leaves $net_name]]]
}
puts [format "  %-48s %-28s %6s %9s %6s %5s" net driver sinks registers dummy near]
foreach entry [lrange [lsort -integer -decreasing -index 2 $listing] 0 [expr {[info exists ::env(UBD_ALL_LEAVES)] ? "end" : 9}]] {
  puts [format "  %-48s %-28s %6d %9d %6d %5d" {*}$entry]
}
puts "sinks per leaf: [join [lmap count [lsort -integer [dict keys $histogram]] { format "%d sinks %d leaves" $count [dict get $histogram $count] }] {, }]"
puts "[dict size $leaves] leaves, [llength $over] over $leaf_limit sinks"

puts "\nsummary"
foreach entry $summary {
  lassign $entry label slack start end
  puts [format "  %-48s %7.3f ns  %s -> %s" $label $slack $start $end]
}
