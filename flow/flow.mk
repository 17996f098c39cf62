FLOW_CORES ?= 8
FLOW_BUILD = $(CURDIR)/build/flow$(if $(VARIANT),-$(VARIANT))
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/ubd/base
FLOW_PLAN = $(FLOW_BUILD)/plan
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) \
  $(if $(UBD_RTL_DIR),UBD_RTL_DIR=$(UBD_RTL_DIR))

.PHONY: synth flow-plan place cts route final

synth:
	$(FLOW_MAKE) synth

# The outline is release 1.1's, which the chip keeps; without FLOOR_WIDTH it
# would follow the latest synthesis. An unchanged plan keeps its files, so the
# floorplan is not redone.
FLOOR_WIDTH ?= 2980
flow-plan: synth
	python3 flow/floorplan.py --out $(FLOW_PLAN) \
	  $(if $(FLOOR_WIDTH),--width $(FLOOR_WIDTH),--synth-stat $(FLOW_REPORTS)/synth_stat.txt)

place: flow-plan
	$(FLOW_MAKE) 3_3_place_gp

cts: flow-plan
	$(FLOW_MAKE) cts

route: flow-plan
	$(FLOW_MAKE) route

final: flow-plan
	$(FLOW_MAKE) finish

# ECO on the routed block: sign-off extracts the database, the ECO repairs
# against those parasitics at the slow, typical and fast corners and routes
# the block again, then the flow's final report and GDS. The first round reads the flow's variant 'base' and writes 'eco';
# 'make eco2' runs a second round from 'eco' into 'eco2', which repairs what
# the first round's new wires broke.
# The repair times the nets that it changes by placement estimates, which
# read 0.26 ns better than the extracted wires at the worst endpoint of run
# r3 (-1.028 against -1.287 ns): the setup margin covers that difference.
ECO_SETUP_MARGIN ?= 0.3
# Passes that route only the changed nets before every net is routed: they
# left 137 violations that further passes did not reduce on run r6.
ECO_PASSES ?= 0
FLOW_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

# eco_round FROM TO LOG [PASSES FULL KEEP_GUIDES [MAKE-VARIABLES [STEPS]]]:
# STEPS run between sign-off's extraction and the round
define eco_round
	mkdir -p $(FLOW_BUILD)/results/ihp-sg13g2/ubd/$(2)
	signoff run signoff/ubd.toml --only parasitics -D flow=$(FLOW_BUILD) -D stage=$(1) -j $(FLOW_CORES) \
	  --out $(FLOW_BUILD)/parasitics-$(1)
	$(8)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(1) NUM_CORES=$(FLOW_CORES) \
	  $(if $(UBD_RTL_DIR),UBD_RTL_DIR=$(UBD_RTL_DIR)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(3) \
	  CORNERS="slow typ fast" TYP_LIB_FILES="$(FLOW_TYP_LIBS)" \
	  UBD_ECO_RESULTS=$(FLOW_BUILD)/results/ihp-sg13g2/ubd/$(2) UBD_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) UBD_ECO_PASSES=$(or $(4),$(ECO_PASSES)) \
	  UBD_ECO_FULL_ROUTE=$(or $(5),1) UBD_ECO_KEEP_GUIDES=$(or $(6),0) \
	  UBD_ECO_PARASITICS=$(FLOW_BUILD)/parasitics-$(1)/parasitics $(7)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(2) NUM_CORES=$(FLOW_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/flow/final_db.tcl RUN_LOG_NAME_STEM=$(3)_final
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(2) NUM_CORES=$(FLOW_CORES) do-gds
endef

.PHONY: eco eco2 eco-fix repair
eco:
	$(call eco_round,base,eco,7_eco)

# Release 2.0's post-route repair: the ECO round's repair against sign-off's
# parasitics of the routed flow. The changed nets get new global routes, every
# other net keeps its wires and the flow's global route, and one detailed
# route follows; it never routes every net from scratch.
repair:
	$(call eco_round,base,repair,7_repair,0,0,1)

# A second round of the same repair, from 'repair' into 'repair2', against
# sign-off's parasitics of the first round's routes.
.PHONY: repair2
repair2:
	$(call eco_round,repair,repair2,8_repair2,0,0,1)

eco2:
	$(call eco_round,eco,eco2,8_eco2)

# The last violations of the repaired database, by one more round from
# 'repair' into 'fix' against sign-off's parasitics of 'repair', with the
# edits that flow/fix_list.tcl lists: a larger tree buffer where a register
# clock slew is over 140 ps at the typical corner (10 ps inside the limit), a
# register moved off a clock leaf near the tracker that has no room for
# revision B, a bypassed tree buffer where a port register is over 0.4 ns
# after the mean arrival at the slow corner (0.1 ns inside the window), a
# buffer after a driver with over 0.8 ns of slew on a path with less than
# 0.1 ns of setup slack, and
# smaller sizes on cells with 0.5 ns of setup slack or more, for 4,000 um2.
# On commit 610b843's layout the repair left 1,700 um2 over the area goal
# (1,321,700 um2), and the round's own repair comes on top.
FIX_FROM ?= repair
FIX_DOWNSIZE_UM2 ?= 4000
FIX_DOWNSIZE_SLACK ?= 0.5
FIX_LIST = $(FLOW_BUILD)/results/ihp-sg13g2/ubd/fix/fix_list.txt
define fix_list
	rm -f $(FIX_LIST)
	$(foreach check,slew:typ skew:slow area:slow@fast,$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FIX_FROM) NUM_CORES=$(FLOW_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/flow/fix_list.tcl RUN_LOG_NAME_STEM=9_fix_list_$(word 1,$(subst :, ,$(check))) \
	  CORNERS="$(subst @, ,$(word 2,$(subst :, ,$(check))))" TYP_LIB_FILES="$(FLOW_TYP_LIBS)" \
	  UBD_FIX_CHECK=$(word 1,$(subst :, ,$(check))) UBD_FIX_SLEW_PS=140 UBD_FIX_SKEW_NS=0.4 \
	  UBD_FIX_SETUP_NS=0.1 UBD_FIX_BUFFER_SLEW_NS=0.8 \
	  UBD_FIX_DOWNSIZE_UM2=$(FIX_DOWNSIZE_UM2) UBD_FIX_DOWNSIZE_SLACK=$(FIX_DOWNSIZE_SLACK) UBD_FIX_LIST=$(FIX_LIST) \
	  UBD_ECO_PARASITICS=$(FLOW_BUILD)/parasitics-$(FIX_FROM)/parasitics &&) true
	test -f $(FIX_LIST)
endef
.PHONY: fix
fix:
	$(call eco_round,$(FIX_FROM),fix,9_fix,0,0,1,UBD_FIX_LIST=$(FIX_LIST),$(fix_list))

# Drivers that the round's full reroute took over their load limit, from
# sign-off's parasitics of the round, into the variant 'eco_fix', with only
# their nets routed again.
eco-fix:
	mkdir -p $(FLOW_BUILD)/results/ihp-sg13g2/ubd/eco_fix
	signoff run signoff/ubd.toml --only parasitics -D flow=$(FLOW_BUILD) -D stage=eco -j $(FLOW_CORES) \
	  --out $(FLOW_BUILD)/parasitics-eco
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=eco NUM_CORES=$(FLOW_CORES) \
	  $(if $(UBD_RTL_DIR),UBD_RTL_DIR=$(UBD_RTL_DIR)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=8_eco_fix \
	  CORNERS="slow typ fast" TYP_LIB_FILES="$(FLOW_TYP_LIBS)" \
	  UBD_ECO_RESULTS=$(FLOW_BUILD)/results/ihp-sg13g2/ubd/eco_fix UBD_ECO_PARASITICS=$(FLOW_BUILD)/parasitics-eco/parasitics
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=eco_fix NUM_CORES=$(FLOW_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/flow/final_db.tcl RUN_LOG_NAME_STEM=8_eco_fix_final
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=eco_fix NUM_CORES=$(FLOW_CORES) do-gds
