# Timing and electrical ECO on the routed block
#
# Run by 'make eco' through the flow's 'run' target, so that the flow's
# variables are set. Reads the routed and filled database (6_final.odb),
# extracts it, repairs slew, capacitance, setup and hold against the extracted
# wires, routes the changed nets again and writes 6_1_fill.odb of the variant
# UBD_ECO_VARIANT, from which the flow's final report and GDS steps make
# 6_final.odb and 6_final.gds.
#
# Extraction uses the kit's OpenRCX rules, as the final report does. Sign-off
# times the slow corner with 1.12 times the extracted capacitance and the fast
# corner with 0.88 times; the ECO does the same, so that it repairs what
# sign-off would read. Placement-based estimates serve only for the nets that
# the repair itself creates or changes, until they are routed.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
# the flow's final step writes 6_final.sdc; an earlier ECO round leaves its
# own 6_1_fill.sdc
set sdc_file 6_final.sdc
if { ![file exists $::env(RESULTS_DIR)/$sdc_file] } {
  set sdc_file 6_1_fill.sdc
}
load_design 6_final.odb $sdc_file
set_propagated_clock [all_clocks]

# clock loads behind a macro row get a buffer of their own before extraction,
# so that the long wire round the row drives one input
source $flow_dir/clock_fanout.tcl
ubd_split_clock_walls 8

set out_dir $::env(UBD_ECO_RESULTS)
file mkdir $out_dir
set threads $::env(NUM_CORES)
set block [ord::get_db_block]

proc ubd_timing { label } {
  puts "--- $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout
}

# parasitics of every corner from one extraction
proc ubd_extract { out_dir tag } {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set scale 1.0
  foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    if { [lsearch -exact $::env(CORNERS) $corner] < 0 } {
      continue
    }
    set step [expr {$factor / $scale}]
    adjust_rc -res_factor 1.0 -cc_factor $step -gndc_factor $step
    set scale $factor
    write_spef $out_dir/eco_${tag}_${corner}.spef
  }
}

proc ubd_read_spef { out_dir tag } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out_dir/eco_${tag}_${corner}.spef
  }
}

# net -> its pins and their cells' places, to find the nets the repair touched
proc ubd_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set key {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend key "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend key [$bterm getName]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

# extracted parasitics, read after the global routes so that they take
# precedence on every net that the repair leaves alone; the nets it makes or
# changes are estimated from their global routes
ubd_extract $out_dir before

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set before [ubd_net_pins $block]
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing
ubd_read_spef $out_dir before
ubd_timing "routed"

# hold buffers on SRAM inputs can break the macros' input slew limit (run r3:
# 0.85 ns on a key store address pin for 0.595), so slew and capacitance are
# repaired once more after hold
proc ubd_repair {} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(UBD_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

# The repair can stop where a global route misses a pin of its net (RSZ-0074,
# run r4's second round on net _102876_). It then goes on with placement
# estimates for the nets that it changes; the extracted parasitics stay on
# the others.
# With placement estimates the repair routes none of its new nets, so they
# are routed globally when it ends (run r4's second round without this: 17
# hold-buffer nets with no global route, left unrouted by detailed routing).
if { [catch ubd_repair message] } {
  utl::warn FLW 154 "repair on global-route estimates stopped ($message); repairing on placement estimates"
  estimate_parasitics -placement
  ubd_read_spef $out_dir before
  global_route -start_incremental
  ubd_repair
  global_route -end_incremental
}

global_route -start_incremental
detailed_placement
check_placement -verbose

set after [ubd_net_pins $block]
set touched 0
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    incr touched
  }
}
utl::info FLW 152 "$touched nets changed by the repair"

global_route -end_incremental

# Every signal net is routed again from the new guides. The router reads back
# its own wires that end in an extended point (at the SRAM pins and the ports)
# as non-orthogonal segments (DRT-1010) and stops. With those and the changed
# nets removed, and the global routes of all other nets cleared, it still
# began from about 830,000 violations and did not converge (run r2).
set wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr wires
  }
}
utl::info FLW 153 "$wires signal wires removed for detailed routing"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 5 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log

filler_placement $::env(FILL_CELLS)
source $flow_dir/connect.tcl

# extraction drops the router's minimum-area patches, so the database is
# written first (run r2: 19,196 minimum-area violations at sign-off)
orfs_write_db $out_dir/6_1_fill.odb
write_sdc $out_dir/6_1_fill.sdc

ubd_extract $out_dir after
ubd_read_spef $out_dir after
ubd_timing "after ECO"
