include = "signoff/ubd.limits.toml"
design = "build/revb/design.json"

# revision A's routed level (flow, stage) and the variant that the ECO wrote
# beside it (signoff run ... -D flow=build/flow-x -D stage=fix -D variant=revb)
[vars]
flow = "build/flow"
stage = "fix"
variant = "revb"

[files]
synth = "build/flow-revb-synth/results/ihp-sg13g2/ubd/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/ubd/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/ubd/$variant/6_final.gds"

[frozen]
start = "$flow/results/ihp-sg13g2/ubd/$stage/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_tracker.alloc_lag*", "u_tracker.alloc_skipped*", "u_regs.late_tolerance*"]
reason = "the registers that revision B adds join existing clock leaves near ubd_tracker and ubd_regs"

# the change may add or move at most 250 cells
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ubd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ubd_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync_clk.stage2", "u_rst_sync_pclk.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset enters the other domain only through a reset synchronizer there"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and both resets are held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_toggle"]
reason = "request toggle of the register-bus handshake, pclk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_toggle"]
reason = "acknowledge toggle of the register-bus handshake, clk to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_frag.init_done"]
reason = "end of the context clear after rst_n, which lets pclk accept transfers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.xfer_write", "u_apb.xfer_addr", "u_apb.xfer_wdata"]
reason = "transfer held on pclk until its acknowledge, taken on clk one synchronized request toggle later"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ack_rdata", "u_cdc.ack_error"]
reason = "answer held on clk from before the acknowledge toggle until the next transfer, taken on pclk once the toggle is seen"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses; the two byte-address bits of the APB address are not decoded (Interface, Ports)"

[[retimed]]
registers = ["u_ks_sched.g_engine*.u_sbox.in*"]
reason = "synthesis maps each S-box table with the engine register ahead of it as a registered ROM, so the register moves from the table's input to its output"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into chains after the first placement"

# Ports and modes that the specification's limits leave open. The scan ports
# are quasi-static in the functional mode, and the functional ports keep their
# functional budgets while shifting; both follow the mode SDCs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "grant_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "presetn"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"

# The kit's extra rules (the latch-up groups) are left out, as the release bars
# leave them out for a block of over 10,000 cells: run flat on this 5.5 mm2
# die, they had not finished after more than two hours on route_int5 or r2.
[decks]
extra_rules = false
