# Wanganui-UBD block build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all ci bench function vectors signoff clean

all: ci

ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/ubd.toml --only lock,design,bench --out $(BUILD)/signoff-bench

function:
	signoff run signoff/ubd.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-function

vectors:
	python3 model/gen_vectors.py

# output ports of build B against build A, cycle by cycle over the bench runs: each build is an RTL
# folder (default rtl) or a gate netlist with kit cells, DEFINES_x adds defines, DESIGN_x names the
# design file that lists an RTL build's files, TRACE_RUNS a file of plusargs entries (default the
# bench's), TRACE_IGNORE ports left out (scan_out for a netlist with stitched chains)
BUILD_A ?= rtl
BUILD_B ?= rtl
DEFINES_A ?=
DEFINES_B ?=
DESIGN_A ?= design.json
DESIGN_B ?= design.json
TRACE_RUNS ?=
TRACE_IGNORE ?=
TRACE_WORK ?= $(BUILD)/verif/trace

.PHONY: trace
trace:
	python3 scripts/trace/trace.py $(BUILD_A) $(BUILD_B) --defines-a "$(DEFINES_A)" --defines-b "$(DEFINES_B)" \
		--design-a $(DESIGN_A) --design-b $(DESIGN_B) --runs "$(TRACE_RUNS)" --ignore "$(TRACE_IGNORE)" \
		--work $(TRACE_WORK) --jobs 3

# both levels (revision A, then revision B's ECO on it), their sign-off and release runs, the own
# layout checks, views and revision B's netlist trace (outside CI); RECORD=1 records the sign-off
# runs, RELEASE=0 leaves the release runs out
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

# MD5 sums of every layout stage's netlist, DEF without date lines and database, for the release record
.PHONY: stage-md5
stage-md5:
	bash scripts/stage_md5.sh $(BUILD)

# power, cell and area breakdown of a signed-off level (LEVEL: its sign-off folder)
LEVEL ?= $(BUILD)/signoff/ubd
.PHONY: breakdown
breakdown:
	sh scripts/breakdown/run.sh $(LEVEL) $(BUILD)/breakdown/$(notdir $(LEVEL))

# a level's abstract against release 1.1's (flow/ubd_top_r11.lef): pins, pin order, outline and obstructions
ABSTRACT ?= $(BUILD)/views/ubd/ubd_top.lef
.PHONY: compare-abstract abstract-reference
compare-abstract:
	python3 scripts/compare_abstract.py flow/ubd_top_r11.lef $(ABSTRACT)

# flow/ubd_top_r11.lef again from a build of release 1.1 (make release-1.1): the pins and outline of
# its abstract of A1, and the obstructions that scripts/views/abstract.tcl writes for its database
R11_BUILD ?= $(BUILD)/release-1.1/main/build
abstract-reference:
	mkdir -p $(BUILD)/abstract
	VIEWS_ODB=$(abspath $(R11_BUILD))/flow/results/ihp-sg13g2/ubd/reva1/6_final.odb \
	  VIEWS_OUT=$(abspath $(BUILD)/abstract/r11_floorplan.lef) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/views/abstract.tcl > $(BUILD)/abstract/r11.log 2>&1
	python3 scripts/compare_abstract.py $(R11_BUILD)/views/ubd_reva1/ubd_top.lef \
	  "release 1.1's abstract of revision A1 (commit f833654): its pins and outline, and its database's obstructions as scripts/views/abstract.tcl now writes them" \
	  --obstructions-from $(BUILD)/abstract/r11_floorplan.lef --write flow/ubd_top_r11.lef

# release 1.1 rebuilt from its commit in a worktree beside the checkout, with a build of its own
R11_COMMIT = f833654
R11_TREE = $(BUILD)/release-1.1/main

# release 1.1's RTL of A1 and B1 in build/ref11, from the same worktree, for traces against it
.PHONY: reference-1.1
reference-1.1:
	[ -d $(R11_TREE) ] || git worktree add --detach $(R11_TREE) $(R11_COMMIT)
	$(MAKE) --no-print-directory -C $(R11_TREE) reva1 revb1 BUILD=$(abspath $(BUILD))/ref11
.PHONY: release-1.1
release-1.1:
	[ -d $(R11_TREE) ] || git worktree add --detach $(R11_TREE) $(R11_COMMIT)
	$(MAKE) -C $(R11_TREE) signoff THREADS=$(THREADS)

-include model/model.mk
-include flow/flow.mk
-include flow/views.mk
-include eco/revb.mk
-include reference/reference.mk

clean:
	rm -rf $(BUILD)/*
