[tasks]
equiv
lag

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
equiv: read_slang ubd_pkg.sv clock_gate_model.sv revision_a_tracker.sv ubd_tracker.sv tracker_equiv.sv --top tracker_equiv
lag: read_slang ubd_pkg.sv clock_gate_model.sv revision_a_tracker.sv ubd_tracker.sv tracker_equiv.sv --top tracker_lag
equiv: prep -top tracker_equiv
lag: prep -top tracker_lag
dffunmap

[files]
ubd_pkg.sv
clock_gate_model.sv
revision_a_tracker.sv
ubd_tracker.sv
tracker_equiv.sv
