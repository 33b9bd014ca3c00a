# Hand-off views of both levels from their final databases, and the check of
# the partition's Liberty against flat timing
#
# Every view is written from the files named below, so a run can point at
# another build of the same databases. No view is kept in the repository.
HANDOFF_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_ROOT := $(abspath $(dir $(HANDOFF_MAKEFILE))..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_PART_DIR ?= $(HANDOFF_ROOT)/build/part
HANDOFF_TOP_DIR ?= $(HANDOFF_ROOT)/build/top/results
HANDOFF_KIT_DIR ?= $(HANDOFF_ROOT)/build/kit
HANDOFF_PLATFORM_DIR ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_THREADS ?= 1
HANDOFF_TIMEOUT ?= 3600

HANDOFF_PART := $(HANDOFF_DIR)/abarb_part
HANDOFF_TOP := $(HANDOFF_DIR)/abarb_top
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Inputs
HANDOFF_PART_INPUTS := $(addprefix $(HANDOFF_PART_DIR)/,6_final.odb 6_final.gds 6_final.v 6_final.spef scan_chains.json)
HANDOFF_TOP_INPUTS := $(addprefix $(HANDOFF_TOP_DIR)/,6_final.odb 6_final.gds 6_final.v 6_final.spef scan_chains.json)
HANDOFF_INPUTS := $(HANDOFF_PART_INPUTS) $(HANDOFF_TOP_INPUTS) $(HANDOFF_KIT_DIR)/layer_rc.tcl

# Liberty of the kit, one corner a session
HANDOFF_VT := LVT SLVT
handoff_cell_libs = $(sort $(filter-out %FAKE.lib,$(foreach vt,$(HANDOFF_VT), \
  $(wildcard $(HANDOFF_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*))))
HANDOFF_MACRO_LIBS := $(HANDOFF_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
HANDOFF_LIBS_slow := $(call handoff_cell_libs,SS) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_typical := $(call handoff_cell_libs,TT) $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_fast := $(call handoff_cell_libs,FF) $(HANDOFF_MACRO_LIBS)

HANDOFF_OPENROAD := timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

HANDOFF_PART_VIEWS := $(HANDOFF_PART)/abarb_part.gds $(HANDOFF_PART)/abarb_part.lef $(HANDOFF_PART)/abarb_part.v \
  $(HANDOFF_PART)/scan_chains.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/abarb_part_$(corner).lib $(HANDOFF_PART)/abarb_part_$(corner)_early.lib \
    $(HANDOFF_PART)/abarb_part_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PART)/abarb_part_$(mode).sdc)
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/abarb_top.gds $(HANDOFF_TOP)/abarb_top.lef $(HANDOFF_TOP)/abarb_top.v \
  $(HANDOFF_TOP)/scan_chains.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/abarb_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/abarb_top_$(mode).sdc)

.PHONY: handoff handoff-inputs handoff-views
.DELETE_ON_ERROR:

handoff: handoff-inputs
	@$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-views

handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -r $$file || { echo "FAIL handoff: missing input $$file"; missing=1; }; \
	done; \
	exit $$missing

handoff-views: $(HANDOFF_DIR)/manifest.txt

# Partition
$(HANDOFF_PART)/abarb_part.gds: $(HANDOFF_PART_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/abarb_part.v: $(HANDOFF_PART_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART)/scan_chains.json: $(HANDOFF_PART_DIR)/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, with no corner of its own, so the
# one extraction of the routed layout serves every corner. Each corner's
# file is a copy of it, and the corners differ only in their Liberty.
$(HANDOFF_PART)/abarb_part_%.spef: $(HANDOFF_PART_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Liberty, one session a corner, from the final database and its extraction.
# The slow session writes the LEF abstract too: pins, and obstructions on
# the layers that the partition occupies, M1 to M5. The top routes M6 and
# M7 over the partition and joins its M5 straps from M6, so the abstract
# must leave those layers free.
HANDOFF_PART_VIEW_INPUTS := $(HANDOFF_PART_DIR)/6_final.odb $(HANDOFF_PART_DIR)/6_final.spef \
  $(HANDOFF_ROOT)/flow/abarb_part/func.sdc $(HANDOFF_ROOT)/flow/abarb_top/part_views.tcl \
  $(HANDOFF_ROOT)/scripts/part_view_outputs.tcl $(HANDOFF_KIT_DIR)/layer_rc.tcl

$(HANDOFF_PART)/abarb_part_%.lib: $(HANDOFF_PART_VIEW_INPUTS)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@env -u SIGNOFF_MODE PART_CORNER=$* PART_VIEWS_DIR=$(HANDOFF_PART) PART_VIEW_STAGE=final \
	  PART_DATABASE=$(HANDOFF_PART_DIR)/6_final.odb PART_SPEF=$(HANDOFF_PART_DIR)/6_final.spef \
	  PART_SDC=$(HANDOFF_ROOT)/flow/abarb_part/func.sdc PART_CLOCK_TREE=1 \
	  PART_LIB_FILES="$(HANDOFF_LIBS_$*)" KIT_DIR=$(HANDOFF_KIT_DIR) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/flow/abarb_top/part_views.tcl > $(HANDOFF_LOGS)/abarb_part_$*_lib.log 2>&1 \
	  || { echo "FAIL handoff: abarb_part $* Liberty, see $(HANDOFF_LOGS)/abarb_part_$*_lib.log"; tail -n 3 $(HANDOFF_LOGS)/abarb_part_$*_lib.log; rm -f $@; exit 1; }
	@echo "handoff: $@"

# Early Liberty, one session a corner: the late view with each clocked
# output's tables moved to the earliest arrival, for read_liberty -min
# The rule is static, so that the late views' pattern, whose inputs all
# exist, is not taken for these files.
HANDOFF_PART_EARLY_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART)/abarb_part_$(corner)_early.lib)

$(HANDOFF_PART_EARLY_VIEWS): $(HANDOFF_PART)/abarb_part_%_early.lib: $(HANDOFF_PART)/abarb_part_%.lib $(HANDOFF_ROOT)/scripts/part_view_early.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@env -u SIGNOFF_MODE PART_CORNER=$* PART_VIEWS_DIR=$(HANDOFF_PART) PART_LATE_VIEW=$< \
	  PART_DATABASE=$(HANDOFF_PART_DIR)/6_final.odb PART_SPEF=$(HANDOFF_PART_DIR)/6_final.spef \
	  PART_SDC=$(HANDOFF_ROOT)/flow/abarb_part/func.sdc \
	  PART_LIB_FILES="$(HANDOFF_LIBS_$*)" KIT_DIR=$(HANDOFF_KIT_DIR) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/part_view_early.tcl > $(HANDOFF_LOGS)/abarb_part_$*_early_lib.log 2>&1 \
	  || { grep '^FAIL' $(HANDOFF_LOGS)/abarb_part_$*_early_lib.log || echo "FAIL handoff: abarb_part $* early Liberty, see $(HANDOFF_LOGS)/abarb_part_$*_early_lib.log"; rm -f $@; exit 1; }
	@test -s $@ || { echo "FAIL handoff: the $* early session wrote no $@"; exit 1; }
	@grep '^part_view_early: $* early less late' $(HANDOFF_LOGS)/abarb_part_$*_early_lib.log
	@echo "handoff: $@"

$(HANDOFF_PART)/abarb_part.lef: $(HANDOFF_PART)/abarb_part_slow.lib
	@test -s $@ || { echo "FAIL handoff: the slow session wrote no $@"; exit 1; }
	@if grep -E '^ *LAYER (M[6-9]|Pad) ' $@ > /dev/null; then \
	  echo "FAIL handoff: $@ has shapes above M5, where the top routes"; grep -n -E '^ *LAYER (M[6-9]|Pad) ' $@ | head -n 3; exit 1; fi
	@touch $@

# Constraints per mode, from the project's SDC, resolved on the final layout
# at the slow corner
$(HANDOFF_PART)/abarb_part_%.sdc: $(HANDOFF_PART_DIR)/6_final.odb $(HANDOFF_PART_DIR)/6_final.spef \
  $(HANDOFF_ROOT)/flow/abarb_part/func.sdc $(HANDOFF_ROOT)/flow/abarb_part/shift.sdc $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@HANDOFF_MODE=$* HANDOFF_OUT=$@ HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" \
	  HANDOFF_DATABASE=$(HANDOFF_PART_DIR)/6_final.odb HANDOFF_SPEF=$(HANDOFF_PART_DIR)/6_final.spef \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/flow/abarb_part/$*.sdc \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/abarb_part_$*_sdc.log 2>&1 \
	  || { grep '^FAIL' $(HANDOFF_LOGS)/abarb_part_$*_sdc.log || echo "FAIL handoff: abarb_part $* SDC, see $(HANDOFF_LOGS)/abarb_part_$*_sdc.log"; rm -f $@; exit 1; }
	@echo "handoff: $@"

# Top
# The top's GDS has the partition's layout merged in by the flow. A copy
# whose partitions are empty cells would pass a plain copy, so the cell
# abarb_part must hold shapes and stand six times in the top cell.
HANDOFF_PARTITIONS := 6

$(HANDOFF_TOP)/abarb_top.gds: $(HANDOFF_TOP_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
	@python3 -c 'import sys, klayout.db as db; \
	layout = db.Layout(); layout.read(sys.argv[1]); \
	top = layout.cell("abarb_top"); part = layout.cell("abarb_part"); \
	copies = 0 if part is None or top is None else sum(1 for i in top.each_inst() if i.cell_index == part.cell_index()); \
	shapes = 0 if part is None else sum(part.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes()); \
	print(f"handoff: {sys.argv[1]}: {copies} copies of abarb_part with shapes on {shapes} layers"); \
	sys.exit(0 if copies == int(sys.argv[2]) and shapes > 0 else 1)' $@ $(HANDOFF_PARTITIONS) \
	  || { echo "FAIL handoff: $@ does not hold $(HANDOFF_PARTITIONS) merged copies of abarb_part"; rm -f $@; exit 1; }

# The top's chain report: each chain's order through the top's flops and the
# partitions' own chains, as the flow stitched it
$(HANDOFF_TOP)/scan_chains.json: $(HANDOFF_TOP_DIR)/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/abarb_top.v: $(HANDOFF_TOP_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# One extraction for every corner, as for the partition
$(HANDOFF_TOP)/abarb_top_%.spef: $(HANDOFF_TOP_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/abarb_top.lef: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_ROOT)/scripts/handoff_lef.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@HANDOFF_DATABASE=$< HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_lef.tcl > $(HANDOFF_LOGS)/abarb_top_lef.log 2>&1 \
	  || { grep '^FAIL' $(HANDOFF_LOGS)/abarb_top_lef.log || echo "FAIL handoff: abarb_top LEF, see $(HANDOFF_LOGS)/abarb_top_lef.log"; rm -f $@; exit 1; }
	@echo "handoff: $@"

# The top's constraints are resolved with the partition's own slow view.
$(HANDOFF_TOP)/abarb_top_%.sdc: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP_DIR)/6_final.spef $(HANDOFF_PART)/abarb_part_slow.lib \
  $(HANDOFF_ROOT)/flow/abarb_top/func.sdc $(HANDOFF_ROOT)/flow/abarb_top/shift.sdc $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@HANDOFF_MODE=$* HANDOFF_OUT=$@ HANDOFF_LIBS="$(HANDOFF_LIBS_slow) $(HANDOFF_PART)/abarb_part_slow.lib" \
	  HANDOFF_DATABASE=$(HANDOFF_TOP_DIR)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/6_final.spef \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/flow/abarb_top/$*.sdc \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/abarb_top_$*_sdc.log 2>&1 \
	  || { grep '^FAIL' $(HANDOFF_LOGS)/abarb_top_$*_sdc.log || echo "FAIL handoff: abarb_top $* SDC, see $(HANDOFF_LOGS)/abarb_top_$*_sdc.log"; rm -f $@; exit 1; }
	@echo "handoff: $@"

# Manifest of the hand-off, with the source of every file
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_PART_VIEWS) $(HANDOFF_TOP_VIEWS)
	@{ echo "# abarb hand-off from $(HANDOFF_PART_DIR) and $(HANDOFF_TOP_DIR)"; \
	  echo "# The SPEF of every corner is the one extraction of the kit's single rule set."; \
	  cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^); } > $@
	@echo "handoff: $(words $^) views in $(HANDOFF_DIR)"

# Liberty against flat timing
# The partition's views at the slow and fast corner are compared with flat
# timing of its routed layout on every port path. A view must agree within
# 5 ps, below the specification's 8 ps hold uncertainty, so that what the
# view hides from the top stays smaller than the margin that sign-off adds.
# ABSTRACT_VIEWS names the views to judge. Hold is judged from the early
# views in ABSTRACT_EARLY_VIEWS and setup from the late views. An empty
# ABSTRACT_EARLY_VIEWS judges both from the late views alone.
ABSTRACT_VIEWS ?= $(HANDOFF_PART)
ABSTRACT_EARLY_VIEWS ?= $(ABSTRACT_VIEWS)
ABSTRACT_PART_DIR ?= $(HANDOFF_PART_DIR)
ABSTRACT_DIR ?= $(HANDOFF_ROOT)/build/abstract_check
ABSTRACT_TOLERANCE_PS ?= 5
ABSTRACT_CORNERS := slow fast

# $(call abstract_env,CORNER,VIEW,OUT[,EARLY VIEW])
abstract_early_lib = $(if $(ABSTRACT_EARLY_VIEWS),$(ABSTRACT_EARLY_VIEWS)/abarb_part_$(1)_early.lib)
abstract_env = ABSTRACT_CORNER=$(1) ABSTRACT_LIB=$(2) ABSTRACT_OUT=$(3) ABSTRACT_TOLERANCE_PS=$(ABSTRACT_TOLERANCE_PS) \
  ABSTRACT_EARLY_LIB="$(if $(4),$(4),$(call abstract_early_lib,$(1)))" \
  ABSTRACT_LIBS="$(HANDOFF_LIBS_$(1))" ABSTRACT_DATABASE=$(ABSTRACT_PART_DIR)/6_final.odb \
  ABSTRACT_SPEF=$(ABSTRACT_PART_DIR)/6_final.spef ABSTRACT_SDC=$(HANDOFF_ROOT)/flow/abarb_part/func.sdc

.PHONY: abstract-check abstract-check-case abstract-check-case-late abstract-check-case-early abstract-check-case-outputs

abstract-check:
	@mkdir -p $(ABSTRACT_DIR)
	@status=0; \
	for corner in $(ABSTRACT_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) abstract-check-$$corner || status=1; \
	done; \
	exit $$status

abstract-check-%:
	@mkdir -p $(ABSTRACT_DIR)
	@env -u SIGNOFF_MODE $(call abstract_env,$*,$(ABSTRACT_VIEWS)/abarb_part_$*.lib,$(ABSTRACT_DIR)/$*.txt) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/abstract_check.tcl > $(ABSTRACT_DIR)/$*.log 2>&1; \
	  status=$$?; grep '^abstract_check\|^FAIL\|^PASS' $(ABSTRACT_DIR)/$*.log | grep -v 'beyond tolerance' ; \
	  grep -q '^PASS abstract_check' $(ABSTRACT_DIR)/$*.log && exit $$status; \
	  grep -q '^FAIL abstract_check' $(ABSTRACT_DIR)/$*.log || { echo "FAIL abstract_check $*: no verdict, see $(ABSTRACT_DIR)/$*.log"; tail -n 3 $(ABSTRACT_DIR)/$*.log; }; \
	  exit 1

# Bad case: out_valid's clock arc 30 ps late. On that arc alone, the slow
# view must pass the setup comparison and the shifted copy must fail it.
ABSTRACT_CASE_DIR := $(ABSTRACT_DIR)/cases
ABSTRACT_CASE_SCOPE := ABSTRACT_PORTS=out_valid ABSTRACT_CHECKS=output_setup

abstract-check-case:
	@status=0; \
	for case in late early outputs; do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) abstract-check-case-$$case || status=1; \
	done; \
	exit $$status

abstract-check-case-late:
	@mkdir -p $(ABSTRACT_CASE_DIR)
	@tclsh $(HANDOFF_ROOT)/tests/cases/abstract_shifted_arc.tcl $(ABSTRACT_VIEWS)/abarb_part_slow.lib \
	  $(ABSTRACT_CASE_DIR)/shifted_slow.lib out_valid 30
	@env -u SIGNOFF_MODE $(ABSTRACT_CASE_SCOPE) $(call abstract_env,slow,$(ABSTRACT_VIEWS)/abarb_part_slow.lib,$(ABSTRACT_CASE_DIR)/unshifted.txt) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/abstract_check.tcl > $(ABSTRACT_CASE_DIR)/unshifted.log 2>&1 \
	  || { echo "abstract-check-case: the view itself fails on out_valid, see $(ABSTRACT_CASE_DIR)/unshifted.log"; exit 1; }
	@if env -u SIGNOFF_MODE $(ABSTRACT_CASE_SCOPE) $(call abstract_env,slow,$(ABSTRACT_CASE_DIR)/shifted_slow.lib,$(ABSTRACT_CASE_DIR)/shifted.txt) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/abstract_check.tcl > $(ABSTRACT_CASE_DIR)/shifted.log 2>&1; then \
	  echo "abstract-check-case: the check passed the shifted arc"; exit 1; fi
	@grep -q '^FAIL abstract_check slow: [0-9]* arcs differ' $(ABSTRACT_CASE_DIR)/shifted.log \
	  && grep -q 'beyond tolerance out_valid output_setup' $(ABSTRACT_CASE_DIR)/shifted.log \
	  || { echo "abstract-check-case: no out_valid setup failure in $(ABSTRACT_CASE_DIR)/shifted.log"; tail -n 3 $(ABSTRACT_CASE_DIR)/shifted.log; exit 1; }
	@grep 'beyond tolerance' $(ABSTRACT_CASE_DIR)/shifted.log
	@echo "abstract-check-case: the shifted out_valid arc is rejected as expected"

# Bad case of the early view: out_valid's clock arc 20 ps late, which makes
# hold at the top kinder than flat timing. On that arc alone, the early view
# must pass the output hold comparison and the shifted copy must fail it.
ABSTRACT_EARLY_CASE_SCOPE := ABSTRACT_PORTS=out_valid ABSTRACT_CHECKS=output_hold

abstract-check-case-early:
	@mkdir -p $(ABSTRACT_CASE_DIR)
	@test -n "$(ABSTRACT_EARLY_VIEWS)" || { echo "abstract-check-case: ABSTRACT_EARLY_VIEWS is empty"; exit 1; }
	@tclsh $(HANDOFF_ROOT)/tests/cases/abstract_shifted_arc.tcl $(call abstract_early_lib,slow) \
	  $(ABSTRACT_CASE_DIR)/shifted_slow_early.lib out_valid 20
	@env -u SIGNOFF_MODE $(ABSTRACT_EARLY_CASE_SCOPE) $(call abstract_env,slow,$(ABSTRACT_VIEWS)/abarb_part_slow.lib,$(ABSTRACT_CASE_DIR)/unshifted_early.txt) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/abstract_check.tcl > $(ABSTRACT_CASE_DIR)/unshifted_early.log 2>&1 \
	  || { echo "abstract-check-case: the early view itself fails on out_valid, see $(ABSTRACT_CASE_DIR)/unshifted_early.log"; exit 1; }
	@if env -u SIGNOFF_MODE $(ABSTRACT_EARLY_CASE_SCOPE) \
	  $(call abstract_env,slow,$(ABSTRACT_VIEWS)/abarb_part_slow.lib,$(ABSTRACT_CASE_DIR)/shifted_early.txt,$(ABSTRACT_CASE_DIR)/shifted_slow_early.lib) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/abstract_check.tcl > $(ABSTRACT_CASE_DIR)/shifted_early.log 2>&1; then \
	  echo "abstract-check-case: the check passed the shifted early arc"; exit 1; fi
	@grep -q '^FAIL abstract_check slow: [0-9]* arcs differ' $(ABSTRACT_CASE_DIR)/shifted_early.log \
	  && grep -q 'beyond tolerance out_valid output_hold' $(ABSTRACT_CASE_DIR)/shifted_early.log \
	  || { echo "abstract-check-case: no out_valid hold failure in $(ABSTRACT_CASE_DIR)/shifted_early.log"; tail -n 3 $(ABSTRACT_CASE_DIR)/shifted_early.log; exit 1; }
	@grep 'beyond tolerance' $(ABSTRACT_CASE_DIR)/shifted_early.log
	@echo "abstract-check-case: the shifted early out_valid arc is rejected as expected"

# Bad case of the output-table step (scripts/part_view_outputs.tcl): the slow
# view with out_data[254]'s delay tables 1 ps late no longer starts from the
# partition's flat timing at the pin's capacitance, and the step run alone on
# it must refuse it.
abstract-check-case-outputs:
	@mkdir -p $(ABSTRACT_CASE_DIR)
	@tclsh $(HANDOFF_ROOT)/tests/cases/abstract_shifted_arc.tcl $(ABSTRACT_VIEWS)/abarb_part_slow.lib \
	  $(ABSTRACT_CASE_DIR)/shifted_outputs_slow.lib 'out_data[254]' 1
	@if env -u SIGNOFF_MODE PART_CORNER=slow PART_LATE_VIEW=$(ABSTRACT_CASE_DIR)/shifted_outputs_slow.lib \
	  PART_OUTPUT_VIEW=$(ABSTRACT_CASE_DIR)/shifted_outputs_rewritten.lib \
	  PART_DATABASE=$(ABSTRACT_PART_DIR)/6_final.odb PART_SPEF=$(ABSTRACT_PART_DIR)/6_final.spef \
	  PART_SDC=$(HANDOFF_ROOT)/flow/abarb_part/func.sdc PART_LIB_FILES="$(HANDOFF_LIBS_slow)" KIT_DIR=$(HANDOFF_KIT_DIR) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/part_view_outputs.tcl > $(ABSTRACT_CASE_DIR)/shifted_outputs.log 2>&1; then \
	  echo "abstract-check-case: the output-table step passed the shifted out_data[254]"; exit 1; fi
	@grep -q '^FAIL part_view_outputs: .*out_data\[254\] rise' $(ABSTRACT_CASE_DIR)/shifted_outputs.log \
	  || { echo "abstract-check-case: no refusal of out_data[254] in $(ABSTRACT_CASE_DIR)/shifted_outputs.log"; tail -n 3 $(ABSTRACT_CASE_DIR)/shifted_outputs.log; exit 1; }
	@grep '^FAIL part_view_outputs' $(ABSTRACT_CASE_DIR)/shifted_outputs.log
	@echo "abstract-check-case: the shifted out_data[254] tables are refused as expected"
