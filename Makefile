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

# routed level, two ECO rounds, signoff and the own layout checks (outside CI); RECORD=1 records the run
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
