# What CI runs on every landing
#
# The functional checks and the partition flow run side by side. The early
# sign-off of the partition reads its globally placed database, and the top's
# reads its synthesized netlist, with the partition's views taken from that
# same placement.
CI_DIR := $(BUILD)/ci
CI_PART_GP := $(ROOT)/build/part/3_3_place_gp.odb
SIGNOFF_RUN := signoff run

.PHONY: ci ci-function ci-function-top ci-function-part ci-function-eco1 ci-early-part ci-top-synth ci-early-top ci-checks

ci:
	$(MAKE) --no-print-directory -j 4 ci-function-top ci-function-part ci-function-eco1 ci-part-place
	$(MAKE) --no-print-directory -j 2 ci-early-part ci-early-top
	$(MAKE) --no-print-directory ci-checks
	@echo "CI: passed"

# Lock, design description, bench, mutants and coverage at the top, where
# the bench stands
ci-function-top:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF_RUN) signoff/abarb_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_DIR)/top_function

# The partition is tested where it stands, by the top's bench
ci-function-part:
	@mkdir -p $(CI_DIR)
	$(SIGNOFF_RUN) signoff/abarb_part.toml --only lock,design,bench --out $(CI_DIR)/part_function

# ECO 1's design and bench on the patched copy, at both levels'
# configurations, the patched bench with its scenario run, the repairs'
# tests failing on release 2.0's RTL, and the scenario run's bad case
ci-function-eco1: eco1-src
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory eco1-cones-cases
	$(MAKE) --no-print-directory eco1-bench
	$(MAKE) --no-print-directory eco1-bench-before
	$(MAKE) --no-print-directory eco1-bench-case
	$(SIGNOFF_RUN) signoff/abarb_top_eco1.toml --only lock,design,bench -j 4 --out $(CI_DIR)/top_eco1_function
	$(SIGNOFF_RUN) signoff/abarb_part_eco1.toml --only lock,design,bench -j 4 --out $(CI_DIR)/part_eco1_function

ci-early-part: $(CI_PART_GP)
	$(SIGNOFF_RUN) signoff/abarb_part.toml --early $(CI_PART_GP) --out $(CI_DIR)/part_early

ci-top-synth: $(CI_PART_GP)
	$(MAKE) --no-print-directory top-synth PART_VIEW_STAGE=place PART_DATABASE=$(abspath $(CI_PART_GP))

ci-early-top: ci-top-synth
	$(SIGNOFF_RUN) signoff/abarb_top.toml --early $(BUILD)/top/results/1_2_yosys.v --out $(CI_DIR)/top_early

# The project's own floorplan checks, each also seen to fail on its bad case
ci-checks: $(CI_PART_GP)
	$(MAKE) --no-print-directory top-floorplan-case PART_VIEW_STAGE=place PART_DATABASE=$(CI_PART_GP)
	$(MAKE) --no-print-directory check-reset CHECKS_DIR=$(CI_DIR)/checks
	$(MAKE) --no-print-directory check-reset-case check-vt-case check-outline-case \
	  CHECKS_DIR=$(CI_DIR)/checks CHECK_PART_ODB=$(abspath $(CI_PART_GP))
