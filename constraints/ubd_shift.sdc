source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 40.0 [get_ports clk]

# pclk
create_clock -name pclk -period 40.0 [get_ports pclk]

# margins
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# scan_en high selects the chain input at every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# scan_mode high bypasses the reset synchronizers and holds the SRAM enables low
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# scan chains 0 to 6 on clk
set clk_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs

# scan chain 7 on pclk
set_input_delay {*}$pclk_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# functional ports
# They keep their functional budgets, so that the paths into the SRAMs, which
# are on no chain, and the port registers stay timed while shifting.
set_input_delay {*}$clk_outside -max 3.0 [get_ports phy_*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports phy_*]
set grant_inputs [get_ports {grant_valid grant_data* grant_onu* grant_sfc* grant_frame_end grant_empty}]
set_input_delay {*}$clk_outside -max 4.0 $grant_inputs
set_input_delay {*}$clk_outside -min 0.0 $grant_inputs
set_output_delay {*}$clk_outside -max 4.0 [get_ports grant_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports grant_ready]
set_input_delay {*}$clk_outside -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$clk_outside -max 3.6 $egress_outputs
set_output_delay {*}$clk_outside -min 0.0 $egress_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# resets
# With scan_mode high rst_n reaches the clk registers directly and is held inactive while shifting
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is static during shift, so its reset pins need no hold check
set_false_path -hold -from [get_ports rst_n]
# With scan_mode high presetn reaches the pclk registers directly and is held inactive while shifting
set_max_delay 8.0 -ignore_clock_latency -from [get_ports presetn]
# presetn is static during shift, so its reset pins need no hold check
set_false_path -hold -from [get_ports presetn]
# The handshake's reset registers take the other side's reset at D, which
# scan_mode also bypasses to its port, so both ports get an input delay of 0
# at their clock's ideal edge and fall under the bounds above, which count
# from the port. An input delay at the mean arrival would add that arrival
# (3.07 ns) to every reset path under a bound that ignores clock latency.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]

# clk and pclk crossings
# Chains never mix clocks. What crosses is the functional register-bus
# handshake and the synchronized resets, both bounded as in functional mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# crossings from pclk, as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# held data and synchronizer first stages need no hold check toward pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# held data and synchronizer first stages need no hold check toward clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
