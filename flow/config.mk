UBD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME = ubd_top
export DESIGN_NICKNAME = ubd
export PLATFORM = ihp-sg13g2

# libraries
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
UBD_RTL_DIR ?= $(UBD_ROOT)/rtl
export VERILOG_FILES = $(UBD_RTL_DIR)/ubd_pkg.sv $(filter-out %/ubd_pkg.sv,$(sort $(wildcard $(UBD_RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(UBD_ROOT)/constraints/ubd_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8037
# The area script (dch, then a delay-driven map) gives faster logic on this
# kit than the speed script's repeated LUT restructuring.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
UBD_PLAN_DIR ?= $(WORK_HOME)/plan
export UBD_PLAN_DIR
-include $(UBD_PLAN_DIR)/plan.mk
export MAKE_TRACKS = $(UBD_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(UBD_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(UBD_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(UBD_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(UBD_ROOT)/flow/rows.tcl
export PDN_TCL = $(UBD_ROOT)/flow/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(UBD_ROOT)/flow/scan.tcl
export PRE_IO_PLACEMENT_TCL = $(UBD_ROOT)/flow/pins.tcl
export UBD_PIN_PLACES ?= $(UBD_ROOT)/flow/pins_r11.tcl
export POST_GLOBAL_PLACE_TCL = $(UBD_ROOT)/flow/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(UBD_ROOT)/flow/connect.tcl
export PLACE_DENSITY = 0.55
# Repair leaves headroom on slew and capacitance: the extracted wires of the
# routed block came out longer than global routing estimated.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# clock tree
# Liberty's fanout limit of 8 binds the tree as well as the data nets. Leaves
# are clustered to six sinks, so that every leaf keeps room for two more
# (Design review, finding 11: at most six near ubd_tracker and ubd_regs).
# Left to itself the builder took sg13g2_buf_16 for every tree cell, which on
# release 1.1 drew 47.6 mW, half of the block's power, for leaves of six sinks.
# A sg13g2_buf_8 root also sets the cell of the gated trees' last level.
# Repeaters 200 um apart in place of 100 took the tree from 82,062 to 67,644
# um2 and its latency spread from 3.06-4.13 to 2.41-3.48 ns at the tree's step
# (runs r1 and r1b, runs/a2_clock_tree.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 6 -sink_clustering_max_diameter 60 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(UBD_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(UBD_ROOT)/flow/cts.tcl
# SDC_FILE is gone by the time the tree is built, so the hook reads this copy.
export UBD_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(UBD_ROOT)/flow/groute.tcl
# No power recovery after the global route's repair: on run r3 it sized down
# 1,775 cells against the global route's parasitics, which see the nets
# that the router takes round a macro row at a fraction of their extracted
# load, and sign-off then read setup -2.43 ns on 1,431 endpoints (run r1b
# without it: -1.98 ns on 601), reset recovery -0.16 ns and 97 load-limit
# pins (22 on r1b).
export POST_FILLCELL_TCL = $(UBD_ROOT)/flow/connect.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# hook and plan changes redo their stage
UBD_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(UBD_RESULTS)/2_1_floorplan.odb: $(UBD_PLAN_DIR)/plan.tcl $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(UBD_RESULTS)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(UBD_RESULTS)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(UBD_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(UBD_ROOT)/flow/macro_pins.tcl $(UBD_ROOT)/flow/port_buffers.tcl $(UBD_ROOT)/flow/ties.tcl
$(UBD_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(UBD_ROOT)/flow/clock_fanout.tcl $(UBD_ROOT)/flow/scan_leaves.tcl
$(UBD_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(UBD_SDC)
