# ECO 1: the released RTL, model and bench with the patches of eco/ applied, in build/eco1/src
ECO1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO1_DIR := $(abspath $(BUILD))/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SOURCES := $(sort $(shell cd $(ECO1_ROOT) && find rtl model tb -type f))
ECO1_PATCHES := $(sort $(wildcard $(addprefix $(ECO1_ROOT)/eco/,rtl_*.patch model_*.patch tb_*.patch)))

.PHONY: eco1-src eco1-bench ECO1_FORCE

# Content stamp of the sources and patches, with their names
$(ECO1_DIR)/src.sum: ECO1_FORCE
	@mkdir -p $(ECO1_DIR)
	@tmp=$@.new.$$$$; \
	{ cd $(ECO1_ROOT) && cat $(ECO1_SOURCES) $(ECO1_PATCHES) | sha256sum; echo $(ECO1_SOURCES) $(notdir $(ECO1_PATCHES)); } > "$$tmp"; \
	if cmp -s "$$tmp" $@; then rm "$$tmp"; else mv "$$tmp" $@; echo "eco1-src: inputs changed"; fi

# Patched copy
# The copy is made beside its place and moved in only once every patch has
# applied, so a patch that fails leaves no copy for a bench or sign-off to read.
# Fuzz is off: a patch whose context has moved must be written again.
$(ECO1_DIR)/src.done: $(ECO1_DIR)/src.sum
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new $@
	mkdir -p $(ECO1_SRC).new
	cp -r $(addprefix $(ECO1_ROOT)/,rtl model tb) $(ECO1_SRC).new/
	@for file in $(ECO1_PATCHES); do \
	  echo "eco1-src: $$(basename $$file)"; \
	  patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC).new < $$file \
	    || { echo "eco1-src: $$(basename $$file) does not apply, see $(ECO1_SRC).new"; exit 1; }; \
	done
	mv $(ECO1_SRC).new $(ECO1_SRC)
	touch $@

eco1-src: $(ECO1_DIR)/src.done

# Testbench on the copy
# The bench's makefile takes its include folder and its run folder from its
# root, so the root here is a folder of links: the copy's rtl, model and tb,
# and the project's tests and mk for the trace files and the runs' recursion.
ECO1_BENCH_DIR := $(ECO1_DIR)/bench
ECO1_BENCH_ROOT := $(ECO1_BENCH_DIR)/root
ECO1_BENCH_LINKS := mkdir -p $(ECO1_BENCH_ROOT); \
  for dir in rtl model tb; do ln -sfn $(ECO1_SRC)/$$dir $(ECO1_BENCH_ROOT)/$$dir; done; \
  for dir in mk tests; do ln -sfn $(ECO1_ROOT)/$$dir $(ECO1_BENCH_ROOT)/$$dir; done

# Runs of the patched bench alone: the protocol models' long scenarios
ECO1_SCENARIOS := tests/cases/murphi/flag_outlives_count.txt,tests/cases/murphi/revisit_busy_unit.txt
ECO1_BENCH_RUNS := BENCH_EXTRA_RUNS=scenarios BENCH_ARGS_scenarios=+scenarios=$(ECO1_SCENARIOS)

eco1-bench: eco1-src
	@$(ECO1_BENCH_LINKS)
	$(MAKE) --no-print-directory -f $(ECO1_ROOT)/mk/bench.mk BENCH_ROOT=$(ECO1_BENCH_ROOT) \
	  BENCH_DIR=$(ECO1_BENCH_DIR) BENCH_RTL_DIR=$(ECO1_BENCH_ROOT)/rtl $(ECO1_BENCH_RUNS) bench

# The repairs' tests on release 2.0's RTL: the patched bench and model with
# the released RTL, where each run named here must fail with its message
ECO1_BEFORE_DIR := $(ECO1_DIR)/before
ECO1_BEFORE_ROOT := $(ECO1_BEFORE_DIR)/root
ECO1_BEFORE_CASES := overflow:after.E.passed.its.saturated.mark.and.a.pause same_unit:not.one.every.second.cycle \
  scenarios:flag_outlives_count.txt.at.the.end:.output.1026.is..G.1125.1.,.expected..P.1125.

.PHONY: eco1-bench-before
eco1-bench-before: eco1-src
	@mkdir -p $(ECO1_BEFORE_ROOT)
	@ln -sfn $(ECO1_ROOT)/rtl $(ECO1_BEFORE_ROOT)/rtl
	@for dir in model tb; do ln -sfn $(ECO1_SRC)/$$dir $(ECO1_BEFORE_ROOT)/$$dir; done
	@for dir in mk tests; do ln -sfn $(ECO1_ROOT)/$$dir $(ECO1_BEFORE_ROOT)/$$dir; done
	@for pair in $(ECO1_BEFORE_CASES); do \
	  run=$${pair%%:*}; \
	  message=$${pair#*:}; \
	  if $(MAKE) --no-print-directory -f $(ECO1_ROOT)/mk/bench.mk BENCH_ROOT=$(ECO1_BEFORE_ROOT) \
	      BENCH_DIR=$(ECO1_BEFORE_DIR) BENCH_RTL_DIR=$(ECO1_BEFORE_ROOT)/rtl $(ECO1_BENCH_RUNS) bench-$$run; then \
	    echo "eco1-bench-before: run $$run passed on release 2.0's RTL"; exit 1; \
	  fi; \
	  grep -q -e "$$message" $(ECO1_BEFORE_DIR)/$$run.log \
	    || { echo "eco1-bench-before: no '$$message' in $(ECO1_BEFORE_DIR)/$$run.log"; exit 1; }; \
	  grep -m 3 '^ERROR' $(ECO1_BEFORE_DIR)/$$run.log; \
	  echo "eco1-bench-before: run $$run fails on release 2.0's RTL as expected"; \
	done

# Bad case of the scenario run: a scenario with one expected number wrong,
# which the run must reject on the patched copy. It runs the program of
# eco1-bench with a log folder of its own.
ECO1_CASE_DIR := $(ECO1_DIR)/case
ECO1_CASE_SCENARIO := tests/cases/scenario_wrong_number.txt
ECO1_CASE_MESSAGE := scenario_wrong_number.txt.by.cycle.3200:.output.3.is..P.202.,.expected..P.203.

.PHONY: eco1-bench-case
eco1-bench-case: eco1-src
	@$(ECO1_BENCH_LINKS)
	@mkdir -p $(ECO1_CASE_DIR)
	$(MAKE) --no-print-directory -f $(ECO1_ROOT)/mk/bench.mk BENCH_ROOT=$(ECO1_BENCH_ROOT) \
	  BENCH_DIR=$(ECO1_BENCH_DIR) BENCH_RTL_DIR=$(ECO1_BENCH_ROOT)/rtl $(ECO1_BENCH_DIR)/obj/Vabarb_tb
	@if $(MAKE) --no-print-directory -f $(ECO1_ROOT)/mk/bench.mk BENCH_ROOT=$(ECO1_BENCH_ROOT) \
	    BENCH_DIR=$(ECO1_CASE_DIR) BENCH_PROGRAM=$(ECO1_BENCH_DIR)/obj/Vabarb_tb BENCH_RTL_DIR=$(ECO1_BENCH_ROOT)/rtl \
	    BENCH_EXTRA_RUNS=scenarios BENCH_ARGS_scenarios=+scenarios=$(ECO1_CASE_SCENARIO) bench-scenarios; then \
	  echo "eco1-bench-case: run scenarios passed its bad case"; exit 1; \
	fi
	@grep -q -e "$(ECO1_CASE_MESSAGE)" $(ECO1_CASE_DIR)/scenarios.log \
	  || { echo "eco1-bench-case: no '$(ECO1_CASE_MESSAGE)' in $(ECO1_CASE_DIR)/scenarios.log"; exit 1; }
	@grep -m 3 '^ERROR' $(ECO1_CASE_DIR)/scenarios.log
	@echo "eco1-bench-case: run scenarios rejected $(ECO1_CASE_SCENARIO) as expected"
