# Scan shift simulation through every chain of the final netlists
#
# scripts/scan_shift.py loads each chain with a pseudo-random pattern in
# Icarus Verilog, both clocks at 100 MHz, and checks every bit at scan_out
# against the chain report, inversions counted. The partition takes about
# four minutes. The top simulates six partition netlists with its own, over
# 45,000 flops, and takes about two hours in Icarus at the full pattern, so
# it shifts 256 bits beyond the fill (about an hour), which still checks
# every link and every element's value.
SCAN_DIR ?= $(BUILD)/scan
SCAN_PART_NETLIST ?= $(BUILD)/part/6_final.v
SCAN_PART_CHAINS ?= $(BUILD)/part/scan_chains.json
SCAN_TOP_NETLIST ?= $(BUILD)/top/results/6_final.v
SCAN_TOP_CHAINS ?= $(BUILD)/top/results/scan_chains.json
SCAN_TOP_TIMEOUT ?= 10800

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-cases

scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-part || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	exit $$status

scan-shift-part:
	python3 scripts/scan_shift.py --top abarb_part --chains $(SCAN_PART_CHAINS) \
	  --netlist $(SCAN_PART_NETLIST) --work $(SCAN_DIR)/part

scan-shift-top:
	python3 scripts/scan_shift.py --top abarb_top --chains $(SCAN_TOP_CHAINS) \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PART_NETLIST) \
	  --work $(SCAN_DIR)/top --timeout $(SCAN_TOP_TIMEOUT) --pattern 256

# Two neighbouring flops of the first chain trade places, or one is left
# out; each copy must fail
scan-shift-cases:
	@mkdir -p $(SCAN_DIR)
	@for fault in swap skip; do \
	  python3 scripts/scan_shift.py --top abarb_part --chains $(SCAN_PART_CHAINS) \
	    --netlist $(SCAN_PART_NETLIST) --work $(SCAN_DIR)/part_$$fault --fault $$fault > $(SCAN_DIR)/part_$$fault.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "scan-shift-cases: the $$fault case ended with $$status, not a mismatch"; exit 1; fi; \
	  grep -q "^SCAN FAIL [0-9]* of [0-9]* chains" $(SCAN_DIR)/part_$$fault.log || { echo "scan-shift-cases: no chain mismatch for $$fault"; exit 1; }; \
	  echo "scan-shift-cases: $$fault rejected"; \
	done
