# The routed ECO variant's 6_final.odb, as the flow's final report writes it
# (the same load, propagated clocks and global connection), without its DEF,
# netlist, extraction and reports, which only the level after the setup fix
# needs. Sign-off's extraction for the setup fix reads this database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
