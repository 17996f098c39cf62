# release 1.1: the cut-frame fix of eco/cut_release.patch on revision A (A1) and on revision B (B1)
REVA1 = $(BUILD)/reva1
REVB1 = $(BUILD)/revb1

.PHONY: reva1 revb1

reva1:
	rm -rf $(REVA1)
	mkdir -p $(REVA1)/tests
	cp -r rtl tb $(REVA1)/
	cp -r tests/cases $(REVA1)/tests/
	patch --quiet --no-backup-if-mismatch -p1 -d $(REVA1) < eco/cut_release.patch
	python3 eco/revb_design.py design.json $(REVA1)

revb1: revb
	rm -rf $(REVB1)
	mkdir -p $(REVB1)
	cp -r $(REVB)/rtl $(REVB)/tb $(REVB)/tests $(REVB1)/
	patch --quiet --no-backup-if-mismatch -p1 -d $(REVB1) < eco/cut_release.patch
	python3 eco/revb_design.py design.json $(REVB1)

# Each fix on its own signed-off level, by revision B's ECO machinery with the
# cut points of eco/cut_release.toml: both sides synthesized with the cut
# points kept (a.v the start's RTL, b.v the fixed RTL), the patch repaired
# against sign-off's parasitics of the start, routed and written as the
# variant beside the start, for which the flow makes the final report and GDS.
# The RTL copies are the ECO's own, so that a make reva1 or revb1 elsewhere
# cannot change them during a run.
CUT_CORES ?= 4
CUT_FROM_HOME ?= $(BUILD)/flow
CUT_HOME = $(abspath $(CUT_FROM_HOME))
CUT_ECO = $(BUILD)/cut-eco
REVA1_FROM_STAGE ?= eco_fix
REVB1_FROM_STAGE ?= revb
REVA1_VARIANT ?= reva1
REVB1_VARIANT ?= revb1
# Margins of the sizing of the old cells on the patch's nets, of the repair of
# the patch's own cells, and of the sizing of the paths through the patch,
# all with the patch derated (UBD_PATCH_DERATE in eco/revb_eco.tcl)
CUT_FIRST_MARGIN ?= 0.15
CUT_SETUP_MARGIN ?= 0.2
REVA1_SIZE_MARGIN ?= 0.2
REVB1_SIZE_MARGIN ?= 0.2
# At 1.4, A1's repair added 65 buffers, 9 cells past the goal.
REVA1_DERATE ?= 1.25
REVB1_DERATE ?= 1.4
# sinks on a clock leaf of the tracker or the registers, as make signoff checks each level
REVA1_NEAR_LIMIT ?= 6
REVB1_NEAR_LIMIT ?= 8

# cut_eco_copies: revision B and both fixes, from the committed patches
define cut_eco_copies
	$(MAKE) --no-print-directory revb1 reva1 REVB=$(CUT_ECO)/revb REVB1=$(CUT_ECO)/revb1 REVA1=$(CUT_ECO)/reva1
endef

# The cut netlists and the flow's synthesis are kept per variant, so that the
# ECO of one variant and the sign-off of another never share them. files.synth
# of each sign-off names build/flow-VARIANT-synth.

# cut_flow_synth NAME VARIANT: the flow's synthesis of a fixed copy
define cut_flow_synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(BUILD)/flow-$(2)-synth FLOW_VARIANT=base NUM_CORES=$(CUT_CORES) \
	  UBD_RTL_DIR=$(CURDIR)/$(CUT_ECO)/$(1)/rtl synth
endef

# cut_cuts NAME START_RTL VARIANT
define cut_cuts
	mkdir -p $(BUILD)/$(3)-cuts
	python3 eco/revb_unit_area.py $(REVB_SLOW_LIB) $(BUILD)/$(3)-cuts/unit_area.lib
	(export UBD_SYNTH_CUT_EARLY=1; $(call cut_synth,eco/cut_release.toml,before,$(2),$(CURDIR)/$(BUILD)/$(3)-cuts/a.v)) & \
	(export UBD_SYNTH_CUT_EARLY=1; $(call cut_synth,eco/cut_release.toml,after,$(CUT_ECO)/$(1)/rtl,$(CURDIR)/$(BUILD)/$(3)-cuts/b.v)) & wait
	test -s $(BUILD)/$(3)-cuts/a.v && test -s $(BUILD)/$(3)-cuts/b.v
endef

# cut_eco NAME START_STAGE VARIANT SIZE_MARGIN NEAR_LIMIT DERATE: the patch,
# placed, repaired and routed, written as the variant VARIANT_eco. Its
# 6_final.odb is the one that the flow's final report writes (the same MD5 on
# the development run reva1d), in 14 s instead of about 8 minutes.
define cut_eco
	UBD_PATCH_NEAR_LIMIT=$(5) UBD_PATCH_FIRST_MARGIN=$(CUT_FIRST_MARGIN) UBD_PATCH_DERATE=$(6) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CUT_HOME) NUM_CORES=$(CUT_CORES) FLOW_VARIANT=$(3)_eco \
	  run RUN_SCRIPT=$(CURDIR)/eco/revb_eco.tcl RUN_LOG_NAME_STEM=7_$(1) \
	  CORNERS="slow fast" UBD_PATCH_NAME=$(1) UBD_PATCH_CHANGE=$(CURDIR)/eco/cut_release.toml UBD_PATCH_PLACE=sinks \
	  UBD_PATCH_PARASITICS=$(CUT_HOME)/parasitics-cut-$(2)/parasitics UBD_PATCH_SETUP_MARGIN=$(CUT_SETUP_MARGIN) \
	  UBD_PATCH_SIZE_MARGIN=$(4) UBD_PATCH_SIZE_FIRST=1 UBD_PATCH_START=$(CUT_HOME)/results/ihp-sg13g2/ubd/$(2) \
	  UBD_PATCH_BEFORE=$(CURDIR)/$(BUILD)/$(3)-cuts/a.v UBD_PATCH_AFTER=$(CURDIR)/$(BUILD)/$(3)-cuts/b.v \
	  UBD_PATCH_LIBERTY=$(CURDIR)/$(BUILD)/$(3)-cuts/unit_area.lib \
	  UBD_PATCH_REFERENCE=$(CURDIR)/$(BUILD)/flow-$(3)-synth/results/ihp-sg13g2/ubd/base/1_2_yosys.v
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CUT_HOME) NUM_CORES=$(CUT_CORES) FLOW_VARIANT=$(3)_eco \
	  run RUN_SCRIPT=$(CURDIR)/eco/cut_eco_db.tcl RUN_LOG_NAME_STEM=7_$(1)_db
endef

# cut_fix NAME FROM_VARIANT VARIANT: sign-off's extraction of the routed ECO
# variant, then the setup fix of eco/cut_fix.tcl (sizing only, resized cells
# alone move, changed nets routed again) into VARIANT, its final database, DEF
# and netlist (flow/final_db.tcl) and GDS
CUT_FIX_MARGIN ?= 0.1
define cut_fix
	signoff run signoff/ubd.toml --only parasitics -D flow=$(CUT_HOME) -D stage=$(2) -j $(CUT_CORES) \
	  --out $(CUT_HOME)/parasitics-$(2)
	mkdir -p $(CUT_HOME)/results/ihp-sg13g2/ubd/$(3)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CUT_HOME) NUM_CORES=$(CUT_CORES) FLOW_VARIANT=$(2) \
	  run RUN_SCRIPT=$(CURDIR)/eco/cut_fix.tcl RUN_LOG_NAME_STEM=8_$(1)_fix CORNERS="slow fast" \
	  UBD_FIX_RESULTS=$(CUT_HOME)/results/ihp-sg13g2/ubd/$(3) UBD_FIX_PARASITICS=$(CUT_HOME)/parasitics-$(2)/parasitics \
	  UBD_FIX_SETUP_MARGIN=$(CUT_FIX_MARGIN)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CUT_HOME) NUM_CORES=$(CUT_CORES) FLOW_VARIANT=$(3) \
	  run RUN_SCRIPT=$(CURDIR)/flow/final_db.tcl RUN_LOG_NAME_STEM=8_$(1)_final
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CUT_HOME) NUM_CORES=$(CUT_CORES) FLOW_VARIANT=$(3) do-gds
endef

# Sign-off's extraction of a start, made again only when its database is newer. It has a folder of
# its own, because revision B's ECO extracts the same start into parasitics-STAGE at the same time.
$(CUT_HOME)/parasitics-cut-%/report.json: $(CUT_HOME)/results/ihp-sg13g2/ubd/%/6_final.odb
	signoff run signoff/ubd.toml --only parasitics -D flow=$(CUT_HOME) -D stage=$* -j $(CUT_CORES) \
	  --out $(CUT_HOME)/parasitics-cut-$*

.PHONY: cut-eco-copies reva1-synth revb1-synth reva1-cuts revb1-cuts reva1-eco revb1-eco

cut-eco-copies:
	$(cut_eco_copies)

reva1-synth: cut-eco-copies
	$(call cut_flow_synth,reva1,$(REVA1_VARIANT))

revb1-synth: cut-eco-copies
	$(call cut_flow_synth,revb1,$(REVB1_VARIANT))

reva1-cuts: cut-eco-copies
	$(call cut_cuts,reva1,rtl,$(REVA1_VARIANT))

revb1-cuts: cut-eco-copies
	$(call cut_cuts,revb1,$(CUT_ECO)/revb/rtl,$(REVB1_VARIANT))

reva1-eco: reva1-synth reva1-cuts $(CUT_HOME)/parasitics-cut-$(REVA1_FROM_STAGE)/report.json
	$(call cut_eco,reva1,$(REVA1_FROM_STAGE),$(REVA1_VARIANT),$(REVA1_SIZE_MARGIN),$(REVA1_NEAR_LIMIT),$(REVA1_DERATE))
	$(call cut_fix,reva1,$(REVA1_VARIANT)_eco,$(REVA1_VARIANT))

revb1-eco: revb1-synth revb1-cuts $(CUT_HOME)/parasitics-cut-$(REVB1_FROM_STAGE)/report.json
	$(call cut_eco,revb1,$(REVB1_FROM_STAGE),$(REVB1_VARIANT),$(REVB1_SIZE_MARGIN),$(REVB1_NEAR_LIMIT),$(REVB1_DERATE))
	$(call cut_fix,revb1,$(REVB1_VARIANT)_eco,$(REVB1_VARIANT))

# the setup fix alone, from a routed ECO variant CUT_FIX_FROM into CUT_FIX_TO
.PHONY: cut-fix
cut-fix:
	test -n "$(CUT_FIX_FROM)" && test -n "$(CUT_FIX_TO)" && test -n "$(CUT_FIX_NAME)"
	$(call cut_fix,$(CUT_FIX_NAME),$(CUT_FIX_FROM),$(CUT_FIX_TO))
