# Partition timing with the top's M6 above it
#
# The partition is extracted without M6, with a grounded wire on every M6
# track over its die, and with the top's own M6 over one of its copies, then
# timed on each SPEF at SS and FF in mode func. The target fails when setup
# at SS under an M6 cover, or hold at either corner with or without one,
# misses the required slack.
COUPLING_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
COUPLING_ROOT := $(abspath $(dir $(COUPLING_MAKEFILE))..)
COUPLING_DIR ?= $(COUPLING_ROOT)/build/coupling
COUPLING_PLATFORM_DIR ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
COUPLING_THREADS ?= 1
COUPLING_TIMEOUT ?= 1800

# Inputs
COUPLING_ODB ?= $(COUPLING_ROOT)/build/part/6_final.odb
COUPLING_TOP_ODB ?= $(COUPLING_ROOT)/build/top/results/6_final.odb
COUPLING_SDC ?= $(COUPLING_ROOT)/flow/abarb_part/func.sdc
COUPLING_LAYER_RC ?= $(COUPLING_ROOT)/build/kit/layer_rc.tcl
COUPLING_RULES ?= $(COUPLING_PLATFORM_DIR)/rcx_patterns.rules
COUPLING_MASTER ?= abarb_part

# The copy whose M6 is cut from the top; empty takes the one with the most
# signal wire on M6 above it.
COUPLING_COPY ?=

# Covers, and the SPEF that the track cover writes
COUPLING_COVERS ?= tracks top
COUPLING_SPEF ?= $(COUPLING_DIR)/tracks/part.spef

# Required slack in ps
COUPLING_SETUP_SLACK_PS ?= 0
COUPLING_HOLD_SLACK_PS ?= 0

# A settings file for a run, such as a bad case from tests/cases
ifdef COUPLING_SETTINGS
include $(COUPLING_SETTINGS)
endif

# Liberty, one corner a session
coupling_libs = $(sort $(filter-out %FAKE.lib,$(foreach vt,LVT SLVT, \
  $(wildcard $(COUPLING_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)))) \
  $(COUPLING_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(COUPLING_PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

COUPLING_OPENROAD := timeout $(COUPLING_TIMEOUT) openroad -no_init -no_splash -exit -threads $(COUPLING_THREADS)
COUPLING_SESSIONS := $(foreach cover,none $(COUPLING_COVERS),$(cover)-SS $(cover)-FF)

# $(call coupling_spef,COVER)
coupling_spef = $(if $(filter tracks,$(1)),$(COUPLING_SPEF),$(COUPLING_DIR)/$(1)/part.spef)

# $(call coupling_verdict,LOG,WHAT)
coupling_verdict = { grep '^FAIL' $(1) || { echo "FAIL coupling $(2): no verdict, see $(1)"; tail -n 3 $(1); }; exit 1; }

.PHONY: coupling-part coupling-cases

# The cut comes first, then the extractions, then the timing sessions, two
# at a time. Each stage runs in full, and the figures fail on what is missing.
coupling-part:
	@rm -rf $(COUPLING_DIR)
	@mkdir -p $(COUPLING_DIR)
	@status=0; \
	if [ -n "$(filter top,$(COUPLING_COVERS))" ]; then \
	  $(MAKE) --no-print-directory -f $(COUPLING_MAKEFILE) coupling-cut || status=1; \
	fi; \
	$(MAKE) --no-print-directory -f $(COUPLING_MAKEFILE) -k -j 2 $(addprefix coupling-extract-,none $(COUPLING_COVERS)) || status=1; \
	$(MAKE) --no-print-directory -f $(COUPLING_MAKEFILE) -k -j 2 $(addprefix coupling-time-,$(COUPLING_SESSIONS)) || status=1; \
	python3 $(COUPLING_ROOT)/scripts/coupling_figures.py --dir $(COUPLING_DIR) --covers $(COUPLING_COVERS) \
	  --setup-slack-ps $(COUPLING_SETUP_SLACK_PS) --hold-slack-ps $(COUPLING_HOLD_SLACK_PS) \
	  --run "$(COUPLING_ODB) of $$(date -r $(COUPLING_ODB) '+%Y-%m-%d %H:%M' 2>/dev/null || echo 'a missing file')" \
	  --out $(COUPLING_DIR)/summary.md || status=1; \
	exit $$status

# The top's M6 over one copy
coupling-cut:
	@mkdir -p $(COUPLING_DIR)/top
	@CUT_TOP_DATABASE=$(COUPLING_TOP_ODB) CUT_MASTER=$(COUPLING_MASTER) CUT_COPY='$(COUPLING_COPY)' \
	  CUT_OUT=$(COUPLING_DIR)/top/cover.txt \
	  $(COUPLING_OPENROAD) $(COUPLING_ROOT)/scripts/m6_top_cut.tcl > $(COUPLING_DIR)/top/cut.log 2>&1 \
	  || $(call coupling_verdict,$(COUPLING_DIR)/top/cut.log,top cut)
	@grep '^m6_top_cut: ' $(COUPLING_DIR)/top/cut.log

# Extraction under each cover
coupling_cover = $(if $(filter top,$(1)),$(COUPLING_DIR)/top/cover.txt,$(1))

coupling-extract-%:
	@mkdir -p $(COUPLING_DIR)/$*
	@COUPLING_DATABASE=$(COUPLING_ODB) COUPLING_COVER=$(call coupling_cover,$*) COUPLING_RULES=$(COUPLING_RULES) \
	  COUPLING_LAYER_RC=$(COUPLING_LAYER_RC) COUPLING_SPEF=$(call coupling_spef,$*) COUPLING_M5=$(COUPLING_DIR)/$*/m5.csv \
	  $(COUPLING_OPENROAD) $(COUPLING_ROOT)/scripts/m6_coupling.tcl > $(COUPLING_DIR)/$*/extract.log 2>&1 \
	  || $(call coupling_verdict,$(COUPLING_DIR)/$*/extract.log,extraction $*)
	@grep '^m6_coupling: ' $(COUPLING_DIR)/$*/extract.log

# Timing on each SPEF, named COVER-CORNER
coupling-time-%:
	@SIGNOFF_MODE=func COUPLING_DATABASE=$(COUPLING_ODB) COUPLING_SPEF=$(call coupling_spef,$(firstword $(subst -, ,$*))) \
	  COUPLING_SDC=$(COUPLING_SDC) COUPLING_LIBS="$(call coupling_libs,$(lastword $(subst -, ,$*)))" \
	  COUPLING_OUT=$(COUPLING_DIR)/$(subst -,/,$*) \
	  $(COUPLING_OPENROAD) $(COUPLING_ROOT)/scripts/m6_timing.tcl > $(COUPLING_DIR)/$(subst -,/,$*).log 2>&1 \
	  || $(call coupling_verdict,$(COUPLING_DIR)/$(subst -,/,$*).log,timing $*)
	@echo "coupling $*: $$(tr '\n' ' ' < $(COUPLING_DIR)/$(subst -,/,$*).txt)"

# Bad case
# The settings file asks for more setup slack than any path can have, so the
# run must fail on setup under the track cover.
COUPLING_CASE_DIR := $(COUPLING_DIR)/cases/setup_margin

coupling-cases:
	@rm -rf $(COUPLING_CASE_DIR)
	@mkdir -p $(COUPLING_CASE_DIR)
	@if $(MAKE) --no-print-directory -f $(COUPLING_MAKEFILE) coupling-part \
	  COUPLING_SETTINGS=$(COUPLING_ROOT)/tests/cases/coupling_setup_margin.mk \
	  COUPLING_DIR=$(COUPLING_CASE_DIR)/run COUPLING_SPEF=$(COUPLING_CASE_DIR)/run/tracks/part.spef \
	  > $(COUPLING_CASE_DIR)/run.log 2>&1; then \
	  echo "coupling_setup_margin: coupling-part passed its bad settings"; exit 1; fi
	@grep -q '^FAIL coupling: setup under tracks at SS' $(COUPLING_CASE_DIR)/run.log \
	  || { echo "coupling_setup_margin: no setup failure in $(COUPLING_CASE_DIR)/run.log"; tail -n 3 $(COUPLING_CASE_DIR)/run.log; exit 1; }
	@grep '^FAIL coupling: setup' $(COUPLING_CASE_DIR)/run.log
	@echo "coupling_setup_margin: rejected as expected"
