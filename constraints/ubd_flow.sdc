source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 8.037 [get_ports clk]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]

# margins
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# phy words
set_input_delay {*}$clk_outside -max 3.0 [get_ports phy_*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports phy_*]

# grants
set grant_inputs [get_ports {grant_valid grant_data* grant_onu* grant_sfc* grant_frame_end grant_empty}]
set_input_delay {*}$clk_outside -max 4.0 $grant_inputs
set_input_delay {*}$clk_outside -min 0.0 $grant_inputs
set_output_delay {*}$clk_outside -max 4.0 [get_ports grant_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports grant_ready]

# egress
set_input_delay {*}$clk_outside -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$clk_outside -max 3.6 $egress_outputs
set_output_delay {*}$clk_outside -min 0.0 $egress_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# scan
# scan_en and scan_mode have no case analysis here, so that one run repairs the
# functional paths and the shift paths together, hold above all. The sign-off
# modes fix them. Their budget is the shift mode's 10 ns in 40 ns, scaled to clk.
set clk_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 2.0 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 2.0 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]
# scan_mode never switches while the block runs, and the paths that each of its
# values selects stay timed here, so its own edge is left out.
set_false_path -from [get_ports scan_mode]

# resets
# rst_n asserts asynchronously and is released through two-stage synchronizers in both domains
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# the synchronizers take any hold time at the reset pins of rst_n
set_false_path -hold -from [get_ports rst_n]
# presetn asserts asynchronously and is released through two-stage synchronizers in both domains
set_max_delay 8.0 -ignore_clock_latency -from [get_ports presetn]
# the synchronizers take any hold time at the reset pins of presetn
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# register-bus handshake and synchronized resets, bounded on the wire
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# crossings from pclk, as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# held data and synchronizer first stages need no hold check toward pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# held data and synchronizer first stages need no hold check toward clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# tracker verdict loop
# Revision B's compare needs 1.2 ns of the period free on the loop
# (Specification, Revision B). Its inputs are the
# registers that feed the open flag, its results the registers that the head
# slot reaches in one cycle, as scripts/revb_reserve.tcl finds them on the
# netlist. Sign-off times the loop against the full period. The flow holds
# 1.5 ns: on run r1b, which held 1.2 ns, the loop kept 1.087 ns with
# sign-off's parasitics.
# The loop is named by pins, because the flow writes the constraints out again
# between stages and loses a list of cells.
set verdict_from [get_pins -quiet {u_tracker.head_slot*/CLK u_tracker.track_*/CLK u_tracker.queue*/CLK
  u_phy_in.in_time*/CLK u_phy_in.in_relation*/CLK u_phy_in.in_valid*/CLK u_regs.ctrl_enable*/CLK
  u_frag.init_done*/CLK}]
set verdict_to [get_pins -quiet {u_tracker.head_slot*/D u_tracker.track_*/D u_tracker.alloc*/D
  u_tracker.queue_valid*/D u_tracker.grants_missed*/D}]
if { [llength $verdict_from] && [llength $verdict_to] } {
  set_max_delay [expr {8.037 - 1.5}] -from $verdict_from -to $verdict_to
}
