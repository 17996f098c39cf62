MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_TIMEOUT ?= 300

MODELS := frag_sequence frag_pipeline

.PHONY: model model_tools engines_sweep

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

# the verifier exits non-zero on a counterexample, so a failing model stops make
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< --colour off > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -6 $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.c: model/%.m | model_tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

model_tools:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

engines_sweep:
	python3 model/ubd_timing.py --output runs/engines_sweep.txt
