# Murphi models of the ordering rules and the partition pipeline (outside CI)
MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_DIR := $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

MODEL_NAMES := abarb_messages abarb_pipeline
MODEL_VARIANTS := $(basename $(notdir $(wildcard $(MODEL_ROOT)/tests/cases/murphi/*.patch)))

# The pipeline's clock rule is always enabled, so its deadlock check is the
# liveness property instead.
model_deadlock = $(if $(findstring pipeline,$(1)),off,stuck)

.PHONY: model model-tool
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass) $(MODEL_VARIANTS:%=$(MODEL_DIR)/%.caught)

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# Each model must finish without an error inside the time limit
$(MODEL_DIR)/%.pass: $(MODEL_ROOT)/model/murphi/%.m $(MODEL_ROOT)/mk/model.mk | model-tool
	@rm -f $@
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(call model_deadlock,$*) $< -o $(MODEL_DIR)/$*.c
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	( time timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* ) > $(MODEL_DIR)/$*.log 2>&1 || { grep -v "liveness constraints" $(MODEL_DIR)/$*.log | tail -40; echo "model: $* FAILED"; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	@echo "model: $* passed, $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*//'), $$(grep '^real' $(MODEL_DIR)/$*.log)"
	@touch $@

# Each broken variant must be caught with the error named on its first line.
# One thread keeps the search order, and so the counterexample, repeatable.
$(MODEL_DIR)/%.caught: $(MODEL_ROOT)/tests/cases/murphi/%.patch $(MODEL_DIR)/abarb_messages.pass $(MODEL_DIR)/abarb_pipeline.pass | model-tool
	@rm -f $@
	patch -s -o $(MODEL_DIR)/$*.m $(MODEL_ROOT)/model/murphi/abarb_$(firstword $(subst _, ,$*)).m $<
	rumur --threads 1 --deadlock-detection $(call model_deadlock,$*) $(MODEL_DIR)/$*.m -o $(MODEL_DIR)/$*.c
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; test $$? -eq 1 || { echo "model: $* was not caught"; exit 1; }
	grep -qE "$$(sed -n 's/^Expect: //p' $<)" $(MODEL_DIR)/$*.log || { echo "model: $* failed for another reason"; grep -A2 "error trace for" $(MODEL_DIR)/$*.log; exit 1; }
	@echo "model: $* caught, $$(grep -A2 'error trace for' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*//;s/^[^ ]*abarb[^ ]*: //'), $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"
	@touch $@
