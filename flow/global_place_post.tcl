set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/macro_pins.tcl
source $flow_dir/port_buffers.tcl
source $flow_dir/ties.tcl
