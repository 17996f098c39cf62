# revision B in a copy: revision A's rtl and tb with eco/revb.patch, its bench cases and design file
REVB = $(BUILD)/revb

.PHONY: revb revb-equiv

revb:
	rm -rf $(REVB)
	mkdir -p $(REVB)/tests
	cp -r rtl tb $(REVB)/
	patch --quiet --no-backup-if-mismatch -p1 -d $(REVB) < eco/revb.patch
	python3 eco/gen_vectors_revb.py --out $(REVB)/tests/cases
	python3 eco/revb_design.py design.json $(REVB)

# ubd_tracker of revision B with late_tolerance at 0 against revision A's, every output in every cycle
revb-equiv: revb
	mkdir -p $(REVB)/equiv
	sed 's/^module ubd_tracker$$/module ubd_revision_a_tracker/' rtl/ubd_tracker.sv > $(REVB)/equiv/revision_a_tracker.sv
	cp rtl/ubd_pkg.sv $(REVB)/rtl/ubd_tracker.sv eco/tracker_equiv.sv eco/tracker_equiv.sby eco/clock_gate_model.sv $(REVB)/equiv/
	cd $(REVB)/equiv && sby -f tracker_equiv.sby

# Revision B on revision A's routed block. Both revisions are synthesized
# again with the cut points of eco/revb.toml kept as nets (eco/revb_cuts.py),
# mapped for few cells; eco/revb_eco.tcl rectifies revision A's final database
# at those nets, proves the patch against the flow's own synthesis of revision
# B, and writes the variant REVB_VARIANT_eco beside the start. Sign-off's
# extraction of that level then drives eco/revb_fix.tcl, which buffers the
# slow drivers on the paths that miss, into the variant REVB_VARIANT, for
# which the flow makes the final database and GDS.
REVB_SYNTH = $(CURDIR)/$(BUILD)/flow-revb-synth
REVB_CUTS = $(CURDIR)/$(BUILD)/revb-cuts
REVB_FROM_HOME ?= $(BUILD)/flow
REVB_FROM_STAGE ?= fix
REVB_VARIANT ?= revb
REVB_CORES ?= 4
REVB_HOME = $(abspath $(REVB_FROM_HOME))
REVB_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(REVB_HOME) NUM_CORES=$(REVB_CORES) FLOW_VARIANT=$(REVB_VARIANT)
REVB_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
REVB_SRAM_LIBS = $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
REVB_SLOW_LIB = $(REVB_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# cut_synth CHANGE SIDE RTL NETLIST: one side of a change with its cut points kept, mapped for area
define cut_synth
rm -f $(4) && python3 eco/revb_cuts.py $(1) $(2) $(3) $(basename $(4)) && \
  UBD_SYNTH_FILES="$(basename $(4))/ubd_pkg.sv $$(ls $(basename $(4))/*.sv | grep -v /ubd_pkg.sv | sort)" \
  UBD_SYNTH_CUT_INSTANCES="$$(python3 -c 'import sys, tomllib; print(*tomllib.load(open(sys.argv[1], "rb"))["modules"])' $(1))" \
  UBD_SYNTH_LIBS="$(REVB_SLOW_LIB) $(REVB_SRAM_LIBS)" UBD_SYNTH_MAP_LIB=$(dir $(4))unit_area.lib \
  UBD_SYNTH_ABC=$(CURDIR)/eco/revb_area.abc UBD_SYNTH_OUT=$(4) \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  LATCH_MAP_FILE=$(REVB_PLATFORM)/cells_latch.v \
  TIEHI_CELL_AND_PORT="sg13g2_tiehi L_HI" TIELO_CELL_AND_PORT="sg13g2_tielo L_LO" \
  yosys -q -l $(basename $(4)).log -c $(CURDIR)/eco/revb_synth.tcl
endef

.PHONY: revb-synth revb-cuts revb-eco

revb-synth: revb
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(REVB_SYNTH) FLOW_VARIANT=base NUM_CORES=$(REVB_CORES) UBD_RTL_DIR=$(CURDIR)/$(REVB)/rtl synth

# revision A (a) and B (b) with cut points, each synthesized by eco/revb_synth.tcl
revb-cuts: revb
	mkdir -p $(REVB_CUTS)
	python3 eco/revb_unit_area.py $(REVB_SLOW_LIB) $(REVB_CUTS)/unit_area.lib
	($(call cut_synth,eco/revb.toml,before,rtl,$(REVB_CUTS)/a.v)) & \
	($(call cut_synth,eco/revb.toml,after,$(REVB)/rtl,$(REVB_CUTS)/b.v)) & wait
	test -s $(REVB_CUTS)/a.v && test -s $(REVB_CUTS)/b.v

# setup margins of the repair of the patch's nets, and of the sizing of the
# paths through the patch, which covers the coupling of its new wires
REVB_SETUP_MARGIN ?= 0.15
REVB_SIZE_MARGIN ?= 0.8
# reach in um within which a new cell takes a removed cell of its master
REVB_REUSE ?= 50
# 1 sizes the patch's own cells before the repair, 0 leaves buffers out of it
REVB_SIZE_FIRST ?= 0
REVB_BUFFERS ?= 1
REVB_PARASITICS = $(REVB_HOME)/parasitics-$(REVB_FROM_STAGE)
# the setup fix of the routed ECO level: drivers on paths under REVB_FIX_SETUP_NS
# of slack with an output slew over REVB_FIX_SLEW_NS get a buffer
REVB_FIX_SETUP_NS ?= 0
REVB_FIX_SLEW_NS ?= 0.8
REVB_ECO_PARASITICS = $(REVB_HOME)/parasitics-$(REVB_VARIANT)_eco
REVB_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(REVB_HOME) NUM_CORES=$(REVB_CORES) FLOW_VARIANT=$(REVB_VARIANT)_eco

revb-eco: revb-synth revb-cuts
	signoff run signoff/ubd.toml --only parasitics -D flow=$(REVB_HOME) -D stage=$(REVB_FROM_STAGE) -j $(REVB_CORES) \
	  --out $(REVB_PARASITICS)
	$(REVB_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/revb_eco.tcl RUN_LOG_NAME_STEM=7_revb \
	  CORNERS="slow fast" UBD_PATCH_NAME=revb UBD_PATCH_CHANGE=$(CURDIR)/eco/revb.toml \
	  UBD_PATCH_PARASITICS=$(REVB_PARASITICS)/parasitics UBD_PATCH_SETUP_MARGIN=$(REVB_SETUP_MARGIN) \
	  UBD_PATCH_SIZE_MARGIN=$(REVB_SIZE_MARGIN) UBD_PATCH_REUSE=$(REVB_REUSE) \
	  UBD_PATCH_SIZE_FIRST=$(REVB_SIZE_FIRST) UBD_PATCH_BUFFERS=$(REVB_BUFFERS) \
	  UBD_PATCH_START=$(REVB_HOME)/results/ihp-sg13g2/ubd/$(REVB_FROM_STAGE) \
	  UBD_PATCH_BEFORE=$(REVB_CUTS)/a.v UBD_PATCH_AFTER=$(REVB_CUTS)/b.v UBD_PATCH_LIBERTY=$(REVB_CUTS)/unit_area.lib \
	  UBD_PATCH_REFERENCE=$(REVB_SYNTH)/results/ihp-sg13g2/ubd/base/1_2_yosys.v
	$(REVB_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/final_db.tcl RUN_LOG_NAME_STEM=7_revb_final
	signoff run signoff/ubd_revb.toml --only parasitics -D flow=$(REVB_HOME) -D stage=$(REVB_FROM_STAGE) \
	  -D variant=$(REVB_VARIANT)_eco -j $(REVB_CORES) --out $(REVB_ECO_PARASITICS)
	mkdir -p $(REVB_HOME)/results/ihp-sg13g2/ubd/$(REVB_VARIANT)
	$(REVB_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/revb_fix.tcl RUN_LOG_NAME_STEM=8_revb_fix CORNERS="slow fast" \
	  UBD_FIX_RESULTS=$(REVB_HOME)/results/ihp-sg13g2/ubd/$(REVB_VARIANT) \
	  UBD_FIX_PARASITICS=$(REVB_ECO_PARASITICS)/parasitics UBD_FIX_SDC=$(CURDIR)/constraints/ubd_func.sdc \
	  UBD_FIX_START_DEF=$(REVB_HOME)/results/ihp-sg13g2/ubd/$(REVB_FROM_STAGE)/6_final.def \
	  UBD_FIX_SETUP_NS=$(REVB_FIX_SETUP_NS) UBD_FIX_BUFFER_SLEW_NS=$(REVB_FIX_SLEW_NS)
	$(REVB_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/final_db.tcl RUN_LOG_NAME_STEM=8_revb_final
	$(REVB_FLOW) do-gds

.PHONY: revb-equiv-rejects
revb-equiv-rejects: revb
	eco/check_equiv_rejects.sh $(REVB)
