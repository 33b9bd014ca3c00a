# ECO 1 at the top: the released top with the ECO partition's views and GDS
#
# The partition's ports, pins and outline stay as released, so the top's
# netlist, placement, clock tree and wires stay those of its released final
# database. What changes is what the top reads of the partition: its views,
# its GDS and its chain report. The project's own checks run again on the
# ECO's files through their usual targets, with the paths set below.
ECO1_TOP_WORK := $(ECO1_DIR)/top
ECO1_TOP_RESULTS := $(ECO1_TOP_WORK)/results
ECO1_PART_VIEWS := $(ECO1_DIR)/part_views
ECO1_VIEWS_WORK := $(ECO1_DIR)/part_views_flow
ECO1_CORES ?= 4

# Released files
ECO1_TOP_START ?= $(RESULTS)
ECO1_LEF_REFERENCE ?= $(PART_VIEWS)/abarb_part.lef
ECO1_PART_CHAINS_BEFORE ?= $(PART_WORK)/scan_chains.json

# The ECO's partition, from make part-eco1
ECO1_PART_FILES := $(addprefix $(ECO1_PART_WORK)/,6_final.odb 6_final.spef 6_final.gds 6_final.v scan_chains.json)

.PHONY: part-eco1-views top-eco1 top-eco1-unchanged top-eco1-cases scan-shift-eco1 scan-shift-eco1-cases timing-eco1 checks-eco1 \
  abstract-check-eco1 handoff-eco1 ECO1_TOP_FORCE

# $(call eco1_inputs,TARGET,FILES): stop when a file is missing
eco1_inputs = missing=0; for file in $(2); do test -r $$file || { echo "$(1): missing $$file"; missing=1; }; done; \
  test $$missing = 0

# Partition views
# The flow's own view targets, on the ECO's database and extraction, with
# their stamp and logs in a folder of their own. The ECO's database is taken
# as it stands (-o): its stage belongs to make part-eco1, and a view target
# must not start it.
ECO1_VIEWS_MAKE := $(MAKE) --no-print-directory TOP_BUILD=$(ECO1_VIEWS_WORK) PART_VIEWS=$(ECO1_PART_VIEWS) \
  PART_DATABASE=$(ECO1_PART_WORK)/6_final.odb PART_SPEF=$(ECO1_PART_WORK)/6_final.spef NUM_CORES=$(ECO1_CORES) \
  -o $(ECO1_PART_WORK)/6_final.odb

# The top reads the views' LEF for its outline, pins and blockages, and was
# routed against the released one. The ECO's LEF must match it in all but
# its obstructions, and each obstruction must lie within the released one,
# which then still covers every shape of the ECO's layout.
part-eco1-views:
	@$(call eco1_inputs,part-eco1-views,$(ECO1_PART_FILES) $(ECO1_LEF_REFERENCE))
	$(ECO1_VIEWS_MAKE) part-abstract
	@grep -h 'mean insertion' $(ECO1_VIEWS_WORK)/logs/part_views_*.log
	@if cmp -s $(ECO1_PART_VIEWS)/abarb_part.lef $(ECO1_LEF_REFERENCE); then \
	  echo "part-eco1-views: the ECO's LEF equals $(ECO1_LEF_REFERENCE)"; \
	else \
	  python3 $(PROJECT_ROOT)/scripts/lef_within.py $(ECO1_PART_VIEWS)/abarb_part.lef $(ECO1_LEF_REFERENCE) \
	  || { echo "FAIL part-eco1-views: the ECO's LEF is not covered by $(ECO1_LEF_REFERENCE)"; exit 1; }; \
	fi

# Top
# The stage reads the released final database and writes nothing next to
# it. That database is not a prerequisite: its own rule belongs to the
# released flow, whose stamps would start the top's flow again.
ECO1_TOP_ORFS := $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(ECO1_CORES), \
  $(subst PART_VIEWS=$(PART_VIEWS),PART_VIEWS=$(ECO1_PART_VIEWS),$(subst $(TOP_BUILD),$(ECO1_TOP_WORK),$(ORFS))))
ECO1_TOP_GDS_ARGS := $(subst $(BUILD)/part/6_final.gds,$(ECO1_PART_WORK)/6_final.gds,$(TOP_GDS_ARGS))
ECO1_TOP_INPUTS := $(addprefix $(ECO1_TOP_START)/,6_final.odb 6_final.sdc scan_chains.json) \
  $(ECO1_PART_FILES) $(ECO1_PART_CHAINS_BEFORE) $(ECO1_PART_VIEWS)/abarb_part.lef \
  $(foreach corner,$(PART_CORNERS),$(ECO1_PART_VIEWS)/abarb_part_$(corner).lib) \
  $(TOP_FLOW)/config.mk $(PROJECT_ROOT)/scripts/scan_segments.py $(PROJECT_ROOT)/scripts/gds_block.py

$(ECO1_TOP_WORK)/stamps/top.sum: ECO1_TOP_FORCE
	@mkdir -p $(@D)
	@$(call eco1_inputs,top-eco1,$(ECO1_TOP_INPUTS))
	@tmp=$@.new.$$$$; { sha256sum $(ECO1_TOP_INPUTS); echo '$(ECO1_TOP_GDS_ARGS)'; } > "$$tmp"; \
	if cmp -s "$$tmp" $@; then rm "$$tmp"; else mv "$$tmp" $@; echo "top-eco1: inputs changed"; fi

# The flow's final report runs on a copy of the released database, which
# gives the netlist, the extraction and the timing of the ECO's views. The
# database that it writes back is replaced by the released one, so that the
# ECO's final database is that file exactly. The GDS is streamed again with
# the ECO partition's GDS merged in, and the chain report is the released
# one with the partition's segments from the ECO's own report.
$(ECO1_TOP_RESULTS)/6_final.odb: $(ECO1_TOP_WORK)/stamps/top.sum
	@mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP_WORK)/logs $(ECO1_TOP_WORK)/reports
	rm -f $@ $(ECO1_TOP_RESULTS)/6_final.gds
	cp $(ECO1_TOP_START)/6_final.odb $(ECO1_TOP_RESULTS)/6_1_fill.odb
	cp $(ECO1_TOP_START)/6_final.sdc $(ECO1_TOP_RESULTS)/6_1_fill.sdc
	cp $(ECO1_TOP_START)/6_final.sdc $(ECO1_TOP_RESULTS)/6_final.sdc
	$(ECO1_TOP_ORFS) do-6_report
	@# The top's flow sets SKIP_REPORT_METRICS, so the report writes no slack
	@# figures (sign-off times the top); its cell count is shown
	@grep -E '^  Total ' $(ECO1_TOP_WORK)/logs/6_report.log
	@if cmp -s $(ECO1_TOP_RESULTS)/6_final.odb $(ECO1_TOP_START)/6_final.odb; then \
	  echo "top-eco1: the final report wrote the released database back unchanged"; \
	else echo "top-eco1: the final report rewrote the database; the released one is kept"; fi
	cp $(ECO1_TOP_START)/6_final.odb $(ECO1_TOP_RESULTS)/6_final.odb
	$(ECO1_TOP_ORFS) $(ECO1_TOP_GDS_ARGS) do-gds
	python3 $(PROJECT_ROOT)/scripts/gds_block.py --top $(ECO1_TOP_RESULTS)/6_final.gds \
	  --block $(ECO1_PART_WORK)/6_final.gds --cell abarb_part --copies $(HANDOFF_PARTITIONS)
	python3 $(PROJECT_ROOT)/scripts/scan_segments.py --top $(ECO1_TOP_START)/scan_chains.json \
	  --block-before $(ECO1_PART_CHAINS_BEFORE) --block $(ECO1_PART_WORK)/scan_chains.json \
	  --out $(ECO1_TOP_RESULTS)/scan_chains.json
	@sha256sum $(ECO1_TOP_START)/6_final.odb $(ECO1_TOP_RESULTS)/6_final.odb

top-eco1: part-eco1-views
	@$(MAKE) --no-print-directory $(ECO1_TOP_RESULTS)/6_final.odb

# The top's final database must be the released one exactly. Sign-off's
# frozen check refuses a final layout that equals its start, so this stands
# in for it (signoff/pending).
ECO1_TOP_REFERENCE ?= $(ECO1_TOP_START)/6_final.odb
top-eco1-unchanged:
	@$(call eco1_inputs,top-eco1-unchanged,$(ECO1_TOP_RESULTS)/6_final.odb $(ECO1_TOP_REFERENCE))
	@if cmp -s $(ECO1_TOP_RESULTS)/6_final.odb $(ECO1_TOP_REFERENCE); then \
	  echo "top-eco1-unchanged: $(ECO1_TOP_RESULTS)/6_final.odb equals $(ECO1_TOP_REFERENCE)"; \
	else echo "FAIL top-eco1-unchanged: $(ECO1_TOP_RESULTS)/6_final.odb differs from $(ECO1_TOP_REFERENCE)"; exit 1; fi

# Bad cases: a released LEF with one pin shape moved, one with its
# obstructions lowered by 1 um below the ECO's shapes, a partition report
# whose ring chain ends on another port, and the ECO's report given as the
# released one, which the released top's segments no longer match, and the
# top's routed database given as the released final one. The GDS
# check must refuse the released top's GDS, which holds the released
# partition.
ECO1_CASES := $(ECO1_DIR)/cases
ECO1_SEGMENTS := python3 $(PROJECT_ROOT)/scripts/scan_segments.py --top $(ECO1_TOP_START)/scan_chains.json --out $(ECO1_CASES)/scan_chains.json

# $(call eco1_case,NAME,COMMAND,MESSAGE)
define eco1_case
	@if $(2) > $(ECO1_CASES)/$(1).log 2>&1; then echo "$(1): the check passed its bad case"; exit 1; fi; \
	grep -q -e "$(3)" $(ECO1_CASES)/$(1).log || { echo "$(1): no '$(3)' in $(ECO1_CASES)/$(1).log"; tail -n 3 $(ECO1_CASES)/$(1).log; exit 1; }; \
	grep -E '^(SCAN )?FAIL' $(ECO1_CASES)/$(1).log | cut -c 1-300; \
	echo "$(1): rejected as expected"
endef

top-eco1-cases:
	@mkdir -p $(ECO1_CASES)
	@sed '0,/^ *RECT /s/RECT /RECT 1/' $(ECO1_LEF_REFERENCE) > $(ECO1_CASES)/moved_pin.lef
	$(call eco1_case,lef_moved_pin,$(MAKE) --no-print-directory part-eco1-views ECO1_LEF_REFERENCE=$(ECO1_CASES)/moved_pin.lef,differs from .* outside the obstructions)
	@awk '/^ *OBS$$/ {obs = 1} /^ *END$$/ {obs = 0} obs && $$1 == "RECT" {$$5 = $$5 - 1; print "     " $$0; next} {print}' \
	  $(ECO1_LEF_REFERENCE) > $(ECO1_CASES)/lowered_obstruction.lef
	$(call eco1_case,lef_lowered_obstruction,$(MAKE) --no-print-directory part-eco1-views ECO1_LEF_REFERENCE=$(ECO1_CASES)/lowered_obstruction.lef,reaches outside the released)
	@sed '0,/"scan_out": "scan_out\[4\]"/s//"scan_out": "scan_out[5]"/' $(ECO1_PART_WORK)/scan_chains.json > $(ECO1_CASES)/moved_port.json
	$(call eco1_case,segments_moved_port,$(ECO1_SEGMENTS) --block-before $(ECO1_PART_CHAINS_BEFORE) --block $(ECO1_CASES)/moved_port.json,chains differ in their ports)
	$(call eco1_case,segments_stale_before,$(ECO1_SEGMENTS) --block-before $(ECO1_PART_WORK)/scan_chains.json --block $(ECO1_PART_WORK)/scan_chains.json,where .* gives)
	$(call eco1_case,top_routed_reference,$(MAKE) --no-print-directory top-eco1-unchanged ECO1_TOP_REFERENCE=$(ECO1_TOP_START)/5_route.odb,differs from)
	$(call eco1_case,gds_released,python3 $(PROJECT_ROOT)/scripts/gds_block.py --top $(ECO1_TOP_START)/6_final.gds --block $(ECO1_PART_WORK)/6_final.gds --cell abarb_part --copies $(HANDOFF_PARTITIONS),differs from the block)

# Scan shift on both levels' ECO netlists
ECO1_SCAN := SCAN_DIR=$(ECO1_DIR)/scan SCAN_PART_NETLIST=$(ECO1_PART_WORK)/6_final.v \
  SCAN_PART_CHAINS=$(ECO1_PART_WORK)/scan_chains.json SCAN_TOP_NETLIST=$(ECO1_TOP_RESULTS)/6_final.v \
  SCAN_TOP_CHAINS=$(ECO1_TOP_RESULTS)/scan_chains.json

scan-shift-eco1:
	$(MAKE) --no-print-directory $(ECO1_SCAN) scan-shift

# The usual cases, and the released partition report against the ECO's
# netlist, which must miss on the lengthened chain
scan-shift-eco1-cases:
	$(MAKE) --no-print-directory $(ECO1_SCAN) scan-shift-cases
	@mkdir -p $(ECO1_CASES)
	$(call eco1_case,scan_released_report,$(MAKE) --no-print-directory $(ECO1_SCAN) SCAN_DIR=$(ECO1_CASES)/scan \
	  SCAN_PART_CHAINS=$(ECO1_PART_CHAINS_BEFORE) scan-shift-part,^SCAN FAIL [0-9]* of [0-9]* chains)

# Flat timing of the ECO's netlists and extractions with the ECO's views
ECO1_TIMING := TIMING_DIR=$(ECO1_DIR)/timing TIMING_PART_NETLIST=$(ECO1_PART_WORK)/6_final.v \
  TIMING_PART_SPEF=$(ECO1_PART_WORK)/6_final.spef TIMING_PART_ODB=$(ECO1_PART_WORK)/6_final.odb \
  TIMING_TOP_NETLIST=$(ECO1_TOP_RESULTS)/6_final.v TIMING_TOP_SPEF=$(ECO1_TOP_RESULTS)/6_final.spef \
  TIMING_TOP_ODB=$(ECO1_TOP_RESULTS)/6_final.odb TIMING_PART_VIEW=$(ECO1_PART_VIEWS)/abarb_part_slow.lib

timing-eco1:
	$(MAKE) --no-print-directory -f $(TIMING_MAKEFILE) $(ECO1_TIMING) timing-flat

# Reset, Vt and outline checks
# checks.mk takes its RTL, bench and scripts from its own root, so it runs
# from a folder that holds the patched copy's rtl and tb and links to the
# project's mk, scripts, flow and tests. The rtl folder is a copy, not a
# link, because the reset check's bad case copies it and patches the copy.
ECO1_CHECKS_ROOT := $(ECO1_DIR)/checks/root
ECO1_CHECKS := $(MAKE) --no-print-directory -f $(ECO1_CHECKS_ROOT)/mk/checks.mk CHECKS_DIR=$(ECO1_DIR)/checks \
  CHECK_PART_ODB=$(ECO1_PART_WORK)/6_final.odb CHECK_TOP_ODB=$(ECO1_TOP_RESULTS)/6_final.odb

checks-eco1: eco1-src
	@mkdir -p $(ECO1_CHECKS_ROOT)
	@rm -rf $(ECO1_CHECKS_ROOT)/rtl
	@cp -r $(ECO1_SRC)/rtl $(ECO1_CHECKS_ROOT)/rtl
	@ln -sfn $(ECO1_SRC)/tb $(ECO1_CHECKS_ROOT)/tb
	@for dir in mk scripts flow tests; do ln -sfn $(PROJECT_ROOT)/$$dir $(ECO1_CHECKS_ROOT)/$$dir; done
	$(ECO1_CHECKS) checks check-reset-case check-vt-case check-outline-case

# Hand-off and the abstract check
# The ECO's hand-off stands beside the release's, in build/handoff/eco1.
ECO1_HANDOFF_DIR := $(HANDOFF_DIR)/eco1
ECO1_HANDOFF := $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
  HANDOFF_PART_DIR=$(ECO1_PART_WORK) HANDOFF_TOP_DIR=$(ECO1_TOP_RESULTS) ABSTRACT_DIR=$(ECO1_DIR)/abstract_check

handoff-eco1:
	$(ECO1_HANDOFF) handoff

# handoff-eco1 runs in signoff-own-eco1, once the top ECO stage has written its files

# The check judges the hand-off's partition views, late and early, as the
# release's does; only those are built here.
abstract-check-eco1:
	$(ECO1_HANDOFF) $(foreach corner,$(ABSTRACT_CORNERS),$(ECO1_HANDOFF_DIR)/abarb_part/abarb_part_$(corner)_early.lib)
	$(ECO1_HANDOFF) abstract-check abstract-check-case
