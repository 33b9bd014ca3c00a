# Scan shift simulation through every chain of the final netlists
#
# scripts/scan_shift.py loads each chain with a maximal-length LFSR sequence
# in Verilator, both clocks at 100 MHz, checks every bit at scan_out against
# the chain report, inversions counted, and samples every flop over the last
# shifts. The cells are modelled from their Liberty functions at run time.
# The top simulates the six partition netlists with its own and samples the
# partitions' flops through the partition's chain report. The full pattern
# takes under a minute at the partition and about four minutes at
# the top, most of it in the Verilator build.
SCAN_DIR ?= $(BUILD)/scan
SCAN_PART_NETLIST ?= $(BUILD)/part/6_final.v
SCAN_PART_CHAINS ?= $(BUILD)/part/scan_chains.json
SCAN_TOP_NETLIST ?= $(BUILD)/top/results/6_final.v
SCAN_TOP_CHAINS ?= $(BUILD)/top/results/scan_chains.json
SCAN_TIMEOUT ?= 3600
SCAN_JOBS ?= 3
SCAN_OPTIONS = --timeout $(SCAN_TIMEOUT) --jobs $(SCAN_JOBS)

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-cases

scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-part || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	exit $$status

scan-shift-part:
	python3 scripts/scan_shift.py --top abarb_part --chains $(SCAN_PART_CHAINS) \
	  --netlist $(SCAN_PART_NETLIST) --work $(SCAN_DIR)/part $(SCAN_OPTIONS)

scan-shift-top:
	python3 scripts/scan_shift.py --top abarb_top --chains $(SCAN_TOP_CHAINS) \
	  --block-chains $(SCAN_PART_CHAINS) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PART_NETLIST) \
	  --work $(SCAN_DIR)/top $(SCAN_OPTIONS)

# Two neighbouring flops of the partition's first chain trade places, or one
# is left out, and at the top two neighbouring flops inside a partition trade
# places; each copy must fail
SCAN_PART_CASE = --top abarb_part --chains $(SCAN_PART_CHAINS) --netlist $(SCAN_PART_NETLIST)
SCAN_TOP_CASE = --top abarb_top --chains $(SCAN_TOP_CHAINS) --block-chains $(SCAN_PART_CHAINS) \
  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PART_NETLIST) --fault-block

scan-shift-cases:
	@mkdir -p $(SCAN_DIR)
	@for case in part_swap part_skip top_swap; do \
	  case $$case in \
	    part_*) inputs="$(SCAN_PART_CASE)";; \
	    top_*) inputs="$(SCAN_TOP_CASE)";; \
	  esac; \
	  python3 scripts/scan_shift.py $$inputs --fault $${case#*_} --work $(SCAN_DIR)/$$case $(SCAN_OPTIONS) \
	    > $(SCAN_DIR)/$$case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "scan-shift-cases: the $$case case ended with $$status, not a mismatch"; exit 1; fi; \
	  grep -q "^SCAN FAIL [0-9]* of [0-9]* chains" $(SCAN_DIR)/$$case.log || { echo "scan-shift-cases: no chain mismatch for $$case"; exit 1; }; \
	  echo "scan-shift-cases: $$case rejected"; \
	done
