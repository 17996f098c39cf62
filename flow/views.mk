# hand-off views of a routed level
VIEWS_LEVEL ?= ubd
VIEWS_TOP ?= ubd_top
VIEWS_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/ubd/repair
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SDC ?= $(VIEWS_RESULTS)/6_1_fill.sdc
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(VIEWS_RESULTS)/6_final.v
# a sign-off folder whose parasitics/*.spef are copied instead of extracted
VIEWS_SIGNOFF ?= $(BUILD)/signoff/ubd
VIEWS_BUILD ?= $(BUILD)/views
VIEWS_DIR = $(VIEWS_BUILD)/$(VIEWS_LEVEL)
VIEWS_THREADS ?= 2

VIEWS_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
VIEWS_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_CELL_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_TECH_LEF = $(VIEWS_CELL_DIR)/lef/sg13g2_tech.lef
VIEWS_CELL_LEFS = $(VIEWS_CELL_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_DIR)/lef/$(sram).lef)

# corners
VIEWS_SLOW = slow_1p08V_125C
VIEWS_TYP = typ_1p20V_25C
VIEWS_FAST = fast_1p32V_m40C
VIEWS_LIBS_$(VIEWS_SLOW) = $(VIEWS_CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
VIEWS_LIBS_$(VIEWS_FAST) = $(VIEWS_CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(VIEWS_SRAMS),$(VIEWS_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
VIEWS_MODEL_CORNERS = $(VIEWS_SLOW) $(VIEWS_FAST)
VIEWS_SPEF_CORNERS = $(VIEWS_SLOW) $(VIEWS_TYP) $(VIEWS_FAST)

VIEWS_OPENROAD = openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_ENV = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_TOP=$(VIEWS_TOP)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/, \
  $(VIEWS_TOP).gds $(VIEWS_TOP).lef $(VIEWS_TOP).v ubd_func.sdc ubd_shift.sdc manifest \
  $(foreach corner,$(VIEWS_MODEL_CORNERS),$(VIEWS_TOP)_$(corner).lib) \
  $(foreach corner,$(VIEWS_SPEF_CORNERS),$(VIEWS_TOP)_$(corner).spef))

.PHONY: views check-views views-source
views: $(VIEWS_FILES)

check-views: views
	$${PYTHON_EXE:-python3} scripts/check_views.py $(VIEWS_DIR)

$(VIEWS_DIR)/.folder:
	mkdir -p $(VIEWS_DIR)/logs
	touch $@

# A changed database or sign-off folder renews every view, however old it is.
$(VIEWS_DIR)/source: views-source | $(VIEWS_DIR)/.folder
	@echo "$(abspath $(VIEWS_ODB)) $(VIEWS_SIGNOFF)" | cmp -s - $@ || \
	  echo "$(abspath $(VIEWS_ODB)) $(VIEWS_SIGNOFF)" > $@

# layout and netlist
$(VIEWS_DIR)/$(VIEWS_TOP).gds: $(VIEWS_GDS) $(VIEWS_DIR)/source | $(VIEWS_DIR)/.folder
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_TOP).v: $(VIEWS_NETLIST) $(VIEWS_DIR)/source | $(VIEWS_DIR)/.folder
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_TOP).lef: $(VIEWS_ODB) $(VIEWS_DIR)/source scripts/views/abstract.tcl | $(VIEWS_DIR)/.folder
	$(VIEWS_ENV) VIEWS_OUT=$(abspath $@) $(VIEWS_OPENROAD) scripts/views/abstract.tcl \
	  > $(VIEWS_DIR)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }

# mode constraints, as sign-off reads them
$(VIEWS_DIR)/%.sdc: constraints/%.sdc | $(VIEWS_DIR)/.folder
	cp $< $@

# parasitics
ifneq ($(VIEWS_SIGNOFF),)
$(VIEWS_DIR)/$(VIEWS_TOP)_%.spef: $(VIEWS_SIGNOFF)/parasitics/%.spef $(VIEWS_DIR)/source | $(VIEWS_DIR)/.folder
	cp $< $@
else
$(foreach corner,$(VIEWS_SPEF_CORNERS),$(VIEWS_DIR)/$(VIEWS_TOP)_$(corner).spef) &: \
    $(VIEWS_ODB) $(VIEWS_DIR)/source scripts/views/extract.tcl | $(VIEWS_DIR)/.folder
	$(VIEWS_ENV) VIEWS_SPEF_SCALES="$(VIEWS_SLOW) 1.12 $(VIEWS_TYP) 1.0 $(VIEWS_FAST) 0.88" \
	  $(VIEWS_OPENROAD) scripts/views/extract.tcl \
	  > $(VIEWS_DIR)/logs/extract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/extract.log; exit 1; }
endif

# timing models
# write_timing_model adds the clock port's driving cell to every arc, so the
# models are written from the database's SDC without set_driving_cell. It also
# leaves out set_timing_derate, so the derates are dropped from this copy too,
# and the models are nominal (run r4: 0.18 ns less on a setup arc and a
# clock-to-output arc at the slow corner than the block's derated timing).
$(VIEWS_DIR)/model.sdc: $(VIEWS_SDC) $(VIEWS_DIR)/source flow/views.mk | $(VIEWS_DIR)/.folder
	{ echo "# written by make views (flow/views.mk): $(VIEWS_SDC) without set_driving_cell and set_timing_derate"; \
	  grep -v -e '^set_driving_cell' -e '^set_timing_derate' $<; } > $@

# Each corner is written in a session of its own, with only its libraries and
# its SPEF loaded. With several corners loaded, the fast model gets the slow
# corner's clock-to-output, which hides hold misses at the top.
$(VIEWS_DIR)/$(VIEWS_TOP)_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/model.sdc $(VIEWS_DIR)/$(VIEWS_TOP)_%.spef scripts/views/model.tcl
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(VIEWS_TOP)_$*.spef) VIEWS_MODEL_SDC=$(abspath $(VIEWS_DIR)/model.sdc) \
	  VIEWS_OUT=$(abspath $@) $(VIEWS_OPENROAD) scripts/views/model.tcl \
	  > $(VIEWS_DIR)/logs/model_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/model_$*.log; exit 1; }

# inputs of scripts/check_views.py
$(VIEWS_DIR)/manifest: flow/views.mk $(VIEWS_DIR)/source | $(VIEWS_DIR)/.folder
	{ echo "# written by make views (flow/views.mk)"; \
	  echo "level $(VIEWS_LEVEL)"; \
	  echo "top $(VIEWS_TOP)"; \
	  echo "odb $(abspath $(VIEWS_ODB))"; \
	  echo "sdc $(abspath $(VIEWS_SDC))"; \
	  echo "parasitics $(if $(VIEWS_SIGNOFF),$(abspath $(VIEWS_SIGNOFF))/parasitics,extracted)"; \
	  echo "tech_lef $(VIEWS_TECH_LEF)"; \
	  echo "cell_lefs $(VIEWS_CELL_LEFS)"; \
	  echo "corners $(VIEWS_MODEL_CORNERS)"; \
	  $(foreach corner,$(VIEWS_MODEL_CORNERS),echo "libs_$(corner) $(VIEWS_LIBS_$(corner))";) } > $@
