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
	cp rtl/ubd_pkg.sv $(REVB)/rtl/ubd_tracker.sv eco/tracker_equiv.sv eco/tracker_equiv.sby $(REVB)/equiv/
	cd $(REVB)/equiv && sby -f tracker_equiv.sby

# Revision B on revision A's routed block. The patched RTL is synthesized by
# the flow in its own folder; eco/revb_eco.tcl copies the changed register
# cones from it into revision A's final database and writes the variant
# REVB_VARIANT beside it, for which the flow makes the final report and GDS.
REVB_SYNTH = $(CURDIR)/$(BUILD)/flow-revb-synth
REVB_FROM_HOME ?= $(BUILD)/flow
REVB_FROM_STAGE ?= eco
REVB_VARIANT ?= revb
REVB_CORES ?= 4
REVB_HOME = $(abspath $(REVB_FROM_HOME))
REVB_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(REVB_HOME) NUM_CORES=$(REVB_CORES) FLOW_VARIANT=$(REVB_VARIANT)

.PHONY: revb-synth revb-eco

revb-synth:
	test -d $(REVB)/rtl || { echo "run 'make revb' first"; exit 1; }
	$(MAKE) --no-print-directory synth VARIANT=revb-synth UBD_RTL_DIR=$(CURDIR)/$(REVB)/rtl FLOW_CORES=$(REVB_CORES)

revb-eco: revb-synth
	$(REVB_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/revb_eco.tcl RUN_LOG_NAME_STEM=7_revb \
	  CORNERS="slow fast" \
	  UBD_REVB_START=$(REVB_HOME)/results/ihp-sg13g2/ubd/$(REVB_FROM_STAGE) \
	  UBD_REVB_BEFORE=$(REVB_HOME)/results/ihp-sg13g2/ubd/base/1_2_yosys.v \
	  UBD_REVB_AFTER=$(REVB_SYNTH)/results/ihp-sg13g2/ubd/base/1_2_yosys.v
	$(REVB_FLOW) do-6_report do-gds

.PHONY: revb-equiv-rejects
revb-equiv-rejects: revb
	eco/check_equiv_rejects.sh $(REVB)
