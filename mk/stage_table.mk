# Stage table of a build folder: every stage's checksums and figures, so
# that two builds of the same commit can be compared stage by stage
STAGE_TABLE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
STAGE_TABLE_SCRIPT := $(STAGE_TABLE_ROOT)/scripts/stage_table.py
STAGE_TABLE_BUILD ?= $(STAGE_TABLE_ROOT)/build
STAGE_TABLE_RUN ?= $(shell git -C $(STAGE_TABLE_ROOT) describe --always --dirty 2>/dev/null)
STAGE_TABLE ?= $(STAGE_TABLE_BUILD)/stage_table.csv
# Empty for a build that is still running: stages that have not ended are
# then listed without figures instead of failing the table
STAGE_TABLE_FLAGS ?= --complete
# A table to compare with, such as runs/stage_table_release_2_0.csv
STAGE_TABLE_WITH ?=

.PHONY: stage-table stage-table-compare stage-table-case

stage-table:
	python3 $(STAGE_TABLE_SCRIPT) table --build $(STAGE_TABLE_BUILD) --run "$(STAGE_TABLE_RUN)" \
	  $(STAGE_TABLE_FLAGS) --output $(STAGE_TABLE)
	@echo "stage-table: wrote $(STAGE_TABLE)"

stage-table-compare:
	@test -n "$(STAGE_TABLE_WITH)" || { echo "stage-table-compare: set STAGE_TABLE_WITH to a table"; exit 2; }
	python3 $(STAGE_TABLE_SCRIPT) compare $(STAGE_TABLE_WITH) $(STAGE_TABLE)

# Bad cases
# A scratch build folder holds only the partition's tree stage, with its
# log from tests/cases/stage_table_cts.txt. The good metrics must give the
# stage's figures, with the last of a repeated key counting. Each bad case
# must fail on its figure: a wire length written with a thousands
# separator, the hold repair's final row missing from the log, and
# --complete on a build whose other stages have not run. The comparison
# must find nothing between the good table and itself, and must name the
# tree stage in a copy with one checksum digit and the hold figure changed.
# Last, the GDS and SPEF checksums must ignore a changed date and see a
# changed shape or capacitance (tests/cases/stage_table_dates.py).
STAGE_TABLE_CASES := $(STAGE_TABLE_ROOT)/build/stage-table/cases
STAGE_TABLE_CASE_STEP := part/logs/asap7/abarb_part/base/4_1_cts

# $(call stage_table_case,NAME,JSON,LOG FILTER)
define stage_table_case
	rm -rf $(STAGE_TABLE_CASES)/$(1)
	mkdir -p $(STAGE_TABLE_CASES)/$(1)/$(dir $(STAGE_TABLE_CASE_STEP)) $(STAGE_TABLE_CASES)/$(1)/part/results/asap7/abarb_part/base
	$(3) < $(STAGE_TABLE_ROOT)/tests/cases/stage_table_cts.txt > $(STAGE_TABLE_CASES)/$(1)/$(STAGE_TABLE_CASE_STEP).log
	cp $(STAGE_TABLE_ROOT)/tests/cases/$(2) $(STAGE_TABLE_CASES)/$(1)/$(STAGE_TABLE_CASE_STEP).json
	echo "stand-in for the tree stage's database" > $(STAGE_TABLE_CASES)/$(1)/part/results/asap7/abarb_part/base/4_1_cts.odb
endef

# $(call stage_table_rejects,NAME,FLAGS,MESSAGE)
define stage_table_rejects
	@python3 $(STAGE_TABLE_SCRIPT) table --build $(STAGE_TABLE_CASES)/$(1) --run case --no-cells $(2) \
	  --output $(STAGE_TABLE_CASES)/$(1).csv > $(STAGE_TABLE_CASES)/$(1).log 2>&1; \
	  code=$$?; if [ $$code -ne 1 ]; then echo "stage-table-case: $(1) gave exit status $$code, not 1"; exit 1; fi
	@grep -q -e "$(3)" $(STAGE_TABLE_CASES)/$(1).log || { echo "stage-table-case: no '$(3)' in $(STAGE_TABLE_CASES)/$(1).log"; exit 1; }
	@grep FAIL $(STAGE_TABLE_CASES)/$(1).log
	@echo "stage-table-case: $(1) rejected as expected"
endef

stage-table-case:
	$(call stage_table_case,good,stage_table_cts.json,cat)
	python3 $(STAGE_TABLE_SCRIPT) table --build $(STAGE_TABLE_CASES)/good --run case --no-cells --output $(STAGE_TABLE_CASES)/good.csv
	@grep -q '^case,.*,part,4_1_cts,done,.*,,183570,21.957,0,10.004,,,253.92,1525 hold buffers$$' $(STAGE_TABLE_CASES)/good.csv \
	  || { echo "stage-table-case: the good case's row is not as expected"; grep 4_1_cts $(STAGE_TABLE_CASES)/good.csv; exit 1; }
	@echo "stage-table-case: good case read as expected"
	$(call stage_table_case,bad_metrics,stage_table_cts_bad.json,cat)
	$(call stage_table_rejects,bad_metrics,,FAIL part 4_1_cts: .*cts__route__wirelength__estimated: '183,570' is not a number)
	$(call stage_table_case,no_hold_row,stage_table_cts.json,sed '/^ *final .*SI$$/d')
	$(call stage_table_rejects,no_hold_row,,FAIL part 4_1_cts: .*gives no hold figures)
	$(call stage_table_case,incomplete,stage_table_cts.json,cat)
	$(call stage_table_rejects,incomplete,--complete,part 1_synth: not run)
	python3 $(STAGE_TABLE_SCRIPT) compare $(STAGE_TABLE_CASES)/good.csv $(STAGE_TABLE_CASES)/good.csv > $(STAGE_TABLE_CASES)/compare_same.txt
	@grep -q "checksum differs: none" $(STAGE_TABLE_CASES)/compare_same.txt && grep -q "figures differ: none" $(STAGE_TABLE_CASES)/compare_same.txt \
	  || { echo "stage-table-case: a table compared with itself differs"; exit 1; }
	sed -E '/,4_1_cts,/{s/,done,([^,]*),(.)/,done,\1,x/;s/,10\.004,/,9.004,/}' $(STAGE_TABLE_CASES)/good.csv > $(STAGE_TABLE_CASES)/changed.csv
	python3 $(STAGE_TABLE_SCRIPT) compare $(STAGE_TABLE_CASES)/good.csv $(STAGE_TABLE_CASES)/changed.csv > $(STAGE_TABLE_CASES)/compare_changed.txt
	@grep -q "checksum differs: part 4_1_cts" $(STAGE_TABLE_CASES)/compare_changed.txt \
	  && grep -q "figures differ: part 4_1_cts (hold_ps)" $(STAGE_TABLE_CASES)/compare_changed.txt \
	  || { echo "stage-table-case: the comparison missed the changed tree stage"; cat $(STAGE_TABLE_CASES)/compare_changed.txt; exit 1; }
	@echo "stage-table-case: the comparison finds the changed stage"
	python3 $(STAGE_TABLE_ROOT)/tests/cases/stage_table_dates.py $(STAGE_TABLE_CASES)/dates
	@echo "stage-table-case: GDS and SPEF checksums ignore dates only"
