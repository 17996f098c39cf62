# gate checks on a placed database in one mode
# Reads CHECK_DB and CHECK_SDC from the environment and exits non-zero on any failure.
set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# libraries at the slow corner
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_DB)

# constraints
# Every object an SDC names must exist: OpenSTA only warns when one does not,
# so its warnings are counted here.
set ::clock_tree_built 0
with_output_to_variable sdc_log { read_sdc $::env(CHECK_SDC) }
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if { [regexp {not found|no valid objects|matched no} $line] } {
    fail "constraint matches nothing: $line"
  }
}

with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
puts $setup_log
if { [regexp {There (are|is) ([0-9]+) unconstrained endpoint} $setup_log -> verb count] } {
  fail "$count unconstrained endpoints"
}
if { [regexp {There (are|is) ([0-9]+) unclocked register} $setup_log -> verb count] } {
  fail "$count unclocked registers"
}
if { [regexp {combinational loop} $setup_log] } {
  fail "combinational loop"
}

# macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr $i + 1]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "[llength $macros] macros checked"

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open
    }
  }
}
if { $open } {
  fail "$open supply pins without a net"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "grid of $net: $message"
  }
}

if { $failures } {
  puts "ci_place: $failures failed for [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "ci_place: all passed for [file tail $::env(CHECK_SDC)]"
