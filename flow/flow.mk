FLOW_CORES ?= 8
FLOW_BUILD = $(CURDIR)/build/flow$(if $(VARIANT),-$(VARIANT))
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/ubd/base
FLOW_PLAN = $(FLOW_BUILD)/plan
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) \
  $(if $(UBD_RTL_DIR),UBD_RTL_DIR=$(UBD_RTL_DIR))

.PHONY: synth flow-plan place route final

synth:
	$(FLOW_MAKE) synth

# The outline follows the latest synthesis unless FLOOR_WIDTH fixes it. An
# unchanged plan keeps its files, so the floorplan is not redone.
flow-plan: synth
	python3 flow/floorplan.py --out $(FLOW_PLAN) \
	  $(if $(FLOOR_WIDTH),--width $(FLOOR_WIDTH),--synth-stat $(FLOW_REPORTS)/synth_stat.txt)

place: flow-plan
	$(FLOW_MAKE) 3_3_place_gp

route: flow-plan
	$(FLOW_MAKE) route

final: flow-plan
	$(FLOW_MAKE) finish
