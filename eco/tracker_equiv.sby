[options]
mode prove

[engines]
abc pdr

[script]
read_slang ubd_pkg.sv revision_a_tracker.sv ubd_tracker.sv tracker_equiv.sv --top tracker_equiv
prep -top tracker_equiv
async2sync
dffunmap

[files]
ubd_pkg.sv
revision_a_tracker.sv
ubd_tracker.sv
tracker_equiv.sv
