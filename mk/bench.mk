# Testbench of abarb_top on the RTL, built with Verilator in build/bench
BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_DIR := $(BENCH_ROOT)/build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS := 1.176

# Runs, as in the bench plusargs of designs/abarb_top.json
BENCH_RUNS := workload latency capture loss timeout overflow wrap same_unit backpressure ring reset corner

# Cases that also run alone. Sign-off takes twelve runs at most, so it reaches these through backpressure.
BENCH_CASE_RUNS := held_behind stall_timeout

# Runs that only a patched bench has, named by the makefile that runs it, each with its own
# plusargs in BENCH_ARGS_<run>
BENCH_EXTRA_RUNS ?=

# Sign-off brings its own macro and cell models; these stand in for them here
BENCH_MODELS := $(addprefix $(BENCH_ROOT)/tb/models/,fakeregfile_64x64.sv fakeram_256x128.sv ICGx1_ASAP7_75t_L.sv)

BENCH_RTL_DIR := $(BENCH_ROOT)/rtl
BENCH_RTL := $(BENCH_RTL_DIR)/abarb_pkg.sv \
  $(sort $(wildcard $(BENCH_RTL_DIR)/common/*.sv)) \
  $(sort $(wildcard $(BENCH_RTL_DIR)/part/*.sv)) \
  $(sort $(wildcard $(BENCH_RTL_DIR)/top/*.sv))

BENCH_SOURCES := $(BENCH_ROOT)/model/abarb_ref_pkg.sv $(BENCH_ROOT)/tb/abarb_tb.sv
BENCH_PROGRAM := $(BENCH_DIR)/obj/Vabarb_tb

# Verilate, then build the C++ in parallel at -O1. The bench's initial process becomes one
# coroutine of about 12 MB, which g++ takes over eight minutes to optimize, so files above
# 4 MB are built at -O0 and without the precompiled header, which needs the same level.
$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_ROOT)/tb/abarb_tb_tests.svh
	mkdir -p $(BENCH_DIR)
	rm -rf $(BENCH_DIR)/obj
	cd $(BENCH_ROOT) && verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j $(BENCH_THREADS) --output-split 20000 --output-split-cfuncs 1000 \
	  -I$(BENCH_ROOT)/tb --top-module abarb_tb --Mdir $(BENCH_DIR)/obj -o Vabarb_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }
	cd $(BENCH_DIR)/obj && { echo 'OPT_FAST = -O1'; echo 'OPT_GLOBAL = -O1'; \
	  for file in $$(find . -maxdepth 1 -name '*.cpp' -size +4M); do \
	    echo "$$(basename $$file .cpp).o: OPT_FAST = -O0"; \
	    echo "$$(basename $$file .cpp).o: VK_PCH_I_FAST ="; \
	  done; } > bench_levels.mk
	$(MAKE) -C $(BENCH_DIR)/obj -f Vabarb_tb.mk -f bench_levels.mk -j $(BENCH_THREADS) >> $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 5 -e 'error' $(BENCH_DIR)/build.log; exit 1; }

# One run with sign-off's seed: its log, and a verdict from its last line as sign-off reads it
.PHONY: bench $(addprefix bench-,$(BENCH_RUNS) $(BENCH_CASE_RUNS) $(BENCH_EXTRA_RUNS))
$(addprefix bench-,$(BENCH_RUNS) $(BENCH_CASE_RUNS) $(BENCH_EXTRA_RUNS)): bench-%: $(BENCH_PROGRAM)
	@cd $(BENCH_ROOT) && $(BENCH_PROGRAM) +verilator+seed+1 +test=$* +period_ns=$(BENCH_PERIOD_NS) $(BENCH_ARGS_$*) \
	  > $(BENCH_DIR)/$*.log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(BENCH_DIR)/$*.log | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$*.log); \
	  grep '^FIGURE ' $(BENCH_DIR)/$*.log | sed 's/^/  /'; \
	  echo "$* ($$seconds s): $$verdict"; \
	  grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$*.log && exit 1; \
	  test "$$verdict" = "BENCH PASS"

# Every run, then the total time
bench: $(BENCH_PROGRAM)
	@failed=""; \
	for run in $(BENCH_RUNS) $(BENCH_CASE_RUNS) $(BENCH_EXTRA_RUNS); do \
	  $(MAKE) --no-print-directory -f $(BENCH_ROOT)/mk/bench.mk bench-$$run || failed="$$failed $$run"; \
	done; \
	total=$$(cat $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS) $(BENCH_CASE_RUNS) $(BENCH_EXTRA_RUNS))) | \
	  sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' | awk '{ s += $$1 } END { printf "%.1f", s }'); \
	echo "bench: $(words $(BENCH_RUNS) $(BENCH_CASE_RUNS) $(BENCH_EXTRA_RUNS)) runs, $$total s of simulation"; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi

# Bad cases: a copy of the RTL with one patch from tests/cases, built on its own. Each run named
# with the case must fail and print its message (a grep pattern, dots for spaces).
BENCH_CASE_DIR := $(BENCH_DIR)/cases
BENCH_CASE_time_stop_removed := held_behind:gap.reported.in.cycle stall_timeout:with.the.merged.output.not.blocked,.expected
BENCH_CASE_stream_stop_removed := stall_timeout:with.the.merged.output.not.blocked,.expected

.PHONY: bench-cases bench-case-time_stop_removed bench-case-stream_stop_removed
bench-cases: bench-case-time_stop_removed bench-case-stream_stop_removed

bench-case-time_stop_removed bench-case-stream_stop_removed: bench-case-%:
	@rm -rf $(BENCH_CASE_DIR)/$*
	@mkdir -p $(BENCH_CASE_DIR)/$*
	@cp -r $(BENCH_ROOT)/rtl $(BENCH_CASE_DIR)/$*/
	@patch -s -p1 -d $(BENCH_CASE_DIR)/$* < $(BENCH_ROOT)/tests/cases/$*.patch
	@for pair in $(BENCH_CASE_$*); do \
	  run=$${pair%%:*}; \
	  message=$${pair#*:}; \
	  if $(MAKE) --no-print-directory -f $(BENCH_ROOT)/mk/bench.mk BENCH_DIR=$(BENCH_CASE_DIR)/$* \
	      BENCH_RTL_DIR=$(BENCH_CASE_DIR)/$*/rtl bench-$$run; then \
	    echo "$*: run $$run passed its bad case"; exit 1; \
	  fi; \
	  grep -q -e "$$message" $(BENCH_CASE_DIR)/$*/$$run.log \
	    || { echo "$*: no '$$message' in $(BENCH_CASE_DIR)/$*/$$run.log"; exit 1; }; \
	  grep -m 3 '^ERROR' $(BENCH_CASE_DIR)/$*/$$run.log; \
	  echo "$*: run $$run rejected it as expected"; \
	done
