# The project's own checks: reset from an unknown state, Vt mix and outlines
#
# The database checks read the final databases unless CHECK_PART_ODB and
# CHECK_TOP_ODB name others. Each check also runs on its bad case in
# checks-cases, which fails unless every check rejects its case.
CHECKS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(abspath $(dir $(CHECKS_MAKEFILE))..)
CHECKS_DIR ?= $(CHECKS_ROOT)/build/checks
CHECK_PART_ODB ?= $(CHECKS_ROOT)/build/part/6_final.odb
CHECK_TOP_ODB ?= $(CHECKS_ROOT)/build/top/results/6_final.odb
CHECK_OPENROAD := openroad -no_init -no_splash -exit

.PHONY: checks check-reset check-vt check-outline checks-cases check-reset-case check-vt-case check-outline-case

checks:
	@status=0; \
	for check in check-reset check-vt check-outline; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || status=1; \
	done; \
	exit $$status

# Reset from an unknown state in Icarus Verilog, then every register read back
check-reset:
	CHECK_WORK=$(CHECKS_DIR)/reset $(CHECKS_ROOT)/scripts/check_reset_sim

# SLVT share of the standard cells at each level
check-vt:
	@status=0; \
	for database in $(CHECK_PART_ODB) $(CHECK_TOP_ODB); do \
	  CHECK_ODB=$$database $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/check_vt_share.tcl || status=1; \
	done; \
	exit $$status

# Partition outline and utilization, then the top's outline, channels, pins and orientations
check-outline:
	@status=0; \
	if [ -f $(CHECK_PART_ODB) ]; then \
	  CHECK_ODB=$(CHECK_PART_ODB) CHECK_CONFIG=$(CHECKS_ROOT)/flow/abarb_part/config.mk \
	    $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/check_floorplan.tcl || status=1; \
	else echo "FAIL outline: $(CHECK_PART_ODB) does not exist"; status=1; fi; \
	if [ -f $(CHECK_TOP_ODB) ]; then \
	  $(CHECKS_ROOT)/scripts/check_top_floorplan $(CHECK_TOP_ODB) $(CHECKS_ROOT)/flow/abarb_top/config.mk || status=1; \
	else echo "FAIL outline: $(CHECK_TOP_ODB) does not exist"; status=1; fi; \
	exit $$status

# Bad cases
# $(call check_case,NAME,COMMAND,MESSAGES): COMMAND must fail and print every
# message, each a quoted pattern for grep
CHECK_CASES := $(CHECKS_DIR)/cases
define check_case
	@mkdir -p $(CHECK_CASES)
	@if $(2) > $(CHECK_CASES)/$(1).log 2>&1; then echo "$(1): the check passed its bad case"; exit 1; fi; \
	for message in $(3); do \
	  grep -q -e "$$message" $(CHECK_CASES)/$(1).log || { echo "$(1): no '$$message' in $(CHECK_CASES)/$(1).log"; exit 1; }; \
	done; \
	grep '^FAIL' $(CHECK_CASES)/$(1).log; \
	echo "$(1): rejected as expected"
endef

checks-cases: check-reset-case check-vt-case check-outline-case top-floorplan-case

# RTL with two resets taken out: a line input's buffer and a partition's PRESCALE
RESET_CASE := $(CHECK_CASES)/reset_faults
check-reset-case:
	rm -rf $(RESET_CASE)
	mkdir -p $(RESET_CASE)
	cp -r $(CHECKS_ROOT)/rtl $(RESET_CASE)/
	patch -s -p1 -d $(RESET_CASE) < $(CHECKS_ROOT)/tests/cases/reset_faults.patch
	$(call check_case,reset_faults,CHECK_WORK=$(RESET_CASE)/work $(CHECKS_ROOT)/scripts/check_reset_sim $(RESET_CASE)/rtl,"^FAIL control line_a_ready is X or Z" "^FAIL register node 1 0x02 PRESCALE reads 0x0000xxxx")

# The database given as the partition's with 30% of its standard cells turned SLVT
VT_CASE := $(CHECK_CASES)/vt_swap.odb
check-vt-case:
	@mkdir -p $(CHECK_CASES)
	CASE_INPUT=$(CHECK_PART_ODB) CASE_OUTPUT=$(VT_CASE) $(CHECK_OPENROAD) $(CHECKS_ROOT)/tests/cases/vt_swap.tcl
	$(call check_case,vt_swap,CHECK_ODB=$(VT_CASE) $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/check_vt_share.tcl,"^FAIL vt: SLVT on 30.0% of")

# The partition's database with a wider die and more cells than the limit allows
# The top's bad case is the floorplan check's own (top-floorplan-case).
OUTLINE_CASE := $(CHECK_CASES)/partition_outline_faults.odb
check-outline-case:
	@mkdir -p $(CHECK_CASES)
	CASE_INPUT=$(CHECK_PART_ODB) CASE_OUTPUT=$(OUTLINE_CASE) $(CHECK_OPENROAD) $(CHECKS_ROOT)/tests/cases/partition_outline_faults.tcl
	$(call check_case,partition_outline_faults,CHECK_ODB=$(OUTLINE_CASE) CHECK_CONFIG=$(CHECKS_ROOT)/flow/abarb_part/config.mk $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/check_floorplan.tcl,"^FAIL outline: .* height over width" "^FAIL utilization: 62.0%")
