read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_WRAPPER)
link_design views_top

foreach {clock period setup hold} $::env(VIEWS_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold $hold [get_clocks $clock]
}
# With ideal clocks the timer takes the model's clock tree delay off every arc.
set_propagated_clock [all_clocks]
set input [get_ports $::env(VIEWS_INPUT)]
set output [get_ports $::env(VIEWS_OUTPUT)]
set_input_delay 0 -clock $::env(VIEWS_CLOCK) $input
set_output_delay 0 -clock $::env(VIEWS_CLOCK) $output
set_load $::env(VIEWS_LOAD) $output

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

set result [open $::env(VIEWS_RESULT) w]
puts $result "{"
puts $result "  \"input_setup_slack\": [worst max -from $input],"
puts $result "  \"input_hold_slack\": [worst min -from $input],"
puts $result "  \"output_setup_slack\": [worst max -to $output],"
puts $result "  \"output_hold_slack\": [worst min -to $output]"
puts $result "}"
close $result
