# Testbench of abarb_top on the RTL, built with Verilator in build/bench
BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BENCH_DIR := $(BENCH_ROOT)/build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS := 1.176

# Runs, as in the bench plusargs of designs/abarb_top.json
BENCH_RUNS := workload latency capture loss timeout overflow wrap same_unit backpressure ring reset corner

# Sign-off brings its own macro and cell models; these stand in for them here
BENCH_MODELS := $(addprefix $(BENCH_ROOT)/tb/models/,fakeregfile_64x64.sv fakeram_256x128.sv ICGx1_ASAP7_75t_L.sv)

BENCH_RTL := $(BENCH_ROOT)/rtl/abarb_pkg.sv \
  $(sort $(wildcard $(BENCH_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(BENCH_ROOT)/rtl/part/*.sv)) \
  $(sort $(wildcard $(BENCH_ROOT)/rtl/top/*.sv))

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
.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_PROGRAM)
	@cd $(BENCH_ROOT) && $(BENCH_PROGRAM) +verilator+seed+1 +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(BENCH_DIR)/$*.log | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$*.log); \
	  grep '^FIGURE ' $(BENCH_DIR)/$*.log | sed 's/^/  /'; \
	  echo "$* ($$seconds s): $$verdict"; \
	  grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$*.log && exit 1; \
	  test "$$verdict" = "BENCH PASS"

# Every run, then the total time
bench: $(BENCH_PROGRAM)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f $(BENCH_ROOT)/mk/bench.mk bench-$$run || failed="$$failed $$run"; \
	done; \
	total=$$(cat $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS))) | \
	  sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' | awk '{ s += $$1 } END { printf "%.1f", s }'); \
	echo "bench: $(words $(BENCH_RUNS)) runs, $$total s of simulation"; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi
