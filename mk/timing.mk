# Flat timing across both levels, estimated against extracted parasitics, and
# the post-CTS stage margin against routed slack
#
# Every target reads the final files of each level unless the variables below
# name others. Figures are written under TIMING_DIR even when a goal is missed.
TIMING_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
TIMING_ROOT := $(abspath $(dir $(TIMING_MAKEFILE))..)
TIMING_DIR ?= $(TIMING_ROOT)/build/timing
TIMING_SCRIPTS := $(TIMING_ROOT)/scripts
TIMING_PLATFORM_DIR ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
TIMING_KIT_DIR ?= $(TIMING_ROOT)/build/kit

# Sessions run one at a time with TIMING_THREADS each; TIMING_JOBS runs the
# flat sessions side by side instead.
TIMING_THREADS ?= 3
TIMING_JOBS ?= 1
TIMING_TIMEOUT ?= 3600

# Inputs
TIMING_PART_RESULTS ?= $(TIMING_ROOT)/build/part/results/asap7/abarb_part/base
TIMING_PART_NETLIST ?= $(TIMING_PART_RESULTS)/6_final.v
TIMING_PART_SPEF ?= $(TIMING_PART_RESULTS)/6_final.spef
TIMING_PART_ODB ?= $(TIMING_PART_RESULTS)/6_final.odb
TIMING_PART_CTS_ODB ?= $(TIMING_ROOT)/build/part/4_cts.odb
TIMING_PART_GRT_ODB ?= $(TIMING_ROOT)/build/part/5_1_grt.odb
TIMING_TOP_RESULTS ?= $(TIMING_ROOT)/build/top/results
TIMING_TOP_NETLIST ?= $(TIMING_TOP_RESULTS)/6_final.v
TIMING_TOP_SPEF ?= $(TIMING_TOP_RESULTS)/6_final.spef
TIMING_TOP_ODB ?= $(TIMING_TOP_RESULTS)/6_final.odb
TIMING_TOP_CTS_ODB ?= $(TIMING_TOP_RESULTS)/4_cts.odb
TIMING_TOP_GRT_ODB ?= $(TIMING_TOP_RESULTS)/5_1_grt.odb
TIMING_PART_VIEW ?= $(TIMING_ROOT)/build/part_views/abarb_part_slow.lib
# The partition's view at each corner, for flat timing's hierarchical
# reading; the fast view lies beside the slow one
TIMING_PART_VIEW_slow ?= $(TIMING_PART_VIEW)
TIMING_PART_VIEW_fast ?= $(dir $(TIMING_PART_VIEW))abarb_part_fast.lib

# Liberty, one corner a session
TIMING_VT ?= LVT SLVT
timing_kit_libs = $(sort $(filter-out %FAKE.lib,$(foreach vt,$(TIMING_VT), \
  $(wildcard $(TIMING_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*))))
TIMING_MACRO_LIBS := $(TIMING_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TIMING_PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
# The flow's own reading, for the estimate and the stage margin
TIMING_KIT_LIBS_slow := $(call timing_kit_libs,SS) $(TIMING_MACRO_LIBS)

# The kit's clock gates (ICG*) carry two CLK to GCLK arcs with a when
# condition, both falling only, beside an unconditional one. Where ENA or SE
# is held at 1, as scan_en is in mode shift, OpenSTA keeps the conditional
# arc that holds and disables the unconditional one, so no rising edge
# reaches the gated registers and they go untimed. Flat timing therefore
# reads run-time copies of the kit's SEQ files, made by
# scripts/icg_liberty.py under TIMING_DIR, in which those when lines are
# removed and every table is kept. The kit's files are named, not searched
# for, so that a missing one stops the make, and the copy fails unless it
# removes TIMING_ICG_WHEN_LINES lines from each file (two from each of the
# ten ICG cells).
TIMING_LIBERTY_DIR := $(TIMING_DIR)/liberty
TIMING_ICG_WHEN_LINES := 20
timing_seq_libs = $(foreach vt,$(TIMING_VT),asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
timing_libs = $(filter-out $(addprefix $(TIMING_PLATFORM_DIR)/lib/NLDM/,$(call timing_seq_libs,$(1))),$(call timing_kit_libs,$(1))) \
  $(addprefix $(TIMING_LIBERTY_DIR)/,$(call timing_seq_libs,$(1)))
TIMING_ICG_LIBS := $(addprefix $(TIMING_LIBERTY_DIR)/,$(call timing_seq_libs,SS) $(call timing_seq_libs,FF))
TIMING_LIBS_slow := $(call timing_libs,SS) $(TIMING_MACRO_LIBS)
TIMING_LIBS_fast := $(call timing_libs,FF) $(TIMING_MACRO_LIBS)

# $(call timing_icg_liberty,SOURCE,COPY)
timing_icg_liberty = python3 $(TIMING_SCRIPTS)/icg_liberty.py --source $(1) --out $(2) \
  --expect $(TIMING_ICG_WHEN_LINES) --generator "mk/timing.mk (scripts/icg_liberty.py)"

$(TIMING_ICG_LIBS): $(TIMING_LIBERTY_DIR)/%: $(TIMING_PLATFORM_DIR)/lib/NLDM/% $(TIMING_SCRIPTS)/icg_liberty.py $(TIMING_MAKEFILE)
	@$(call timing_icg_liberty,$<,$@)

TIMING_OPENROAD := timeout $(TIMING_TIMEOUT) openroad -no_init -no_splash -exit -threads $(TIMING_THREADS)
TIMING_STA := timeout $(TIMING_TIMEOUT) sta -no_init -no_splash -exit -threads $(TIMING_THREADS)
TIMING_FIGURES := python3 $(TIMING_SCRIPTS)/timing_figures.py

# $(call timing_run,FILE): the file and its date, which name the run in each report
timing_run = $(1) of $$(date -r $(1) '+%Y-%m-%d %H:%M' 2>/dev/null || echo 'a missing file')

.PHONY: timing timing-flat timing-flat-cases timing-rc timing-margins

timing:
	@status=0; \
	for target in timing-flat timing-rc timing-margins; do \
	  $(MAKE) --no-print-directory -f $(TIMING_MAKEFILE) $$target || status=1; \
	done; \
	exit $$status

# Flat timing
# One session for each mode and corner. The target fails on negative setup
# or hold slack in any of them, after the table is printed. Each session
# first reads the top's database with the partition's view of its corner,
# as sign-off does, and counts the port budgets from the registers that
# this reading chooses for the clocks of TIMING_REFERENCE_CLOCKS.
TIMING_MODES := func shift
TIMING_CORNERS := slow fast
TIMING_FLAT_SESSIONS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)-$(corner)))
TIMING_FLAT_DIR := $(TIMING_DIR)/flat
TIMING_REFERENCE_CLOCKS := core_clk ring_clk

# $(call timing_flat_env,MODE,CORNER)
timing_flat_env = TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=$(TIMING_ROOT)/flow/abarb_top/$(1).sdc \
  TIMING_LIBS="$(TIMING_LIBS_$(2))" TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) TIMING_TOP_ODB=$(TIMING_TOP_ODB) \
  TIMING_PART_NETLIST=$(TIMING_PART_NETLIST) TIMING_PART_SPEF=$(TIMING_PART_SPEF) \
  TIMING_PART_VIEW=$(TIMING_PART_VIEW_$(2)) TIMING_REFERENCE_CLOCKS="$(TIMING_REFERENCE_CLOCKS)"

timing-flat:
	@status=0; \
	$(MAKE) --no-print-directory -k -f $(TIMING_MAKEFILE) -j $(TIMING_JOBS) $(addprefix timing-flat-,$(TIMING_FLAT_SESSIONS)) || status=1; \
	$(TIMING_FIGURES) flat --run "$(call timing_run,$(TIMING_TOP_NETLIST)) and $(call timing_run,$(TIMING_PART_NETLIST))" \
	  --out $(TIMING_FLAT_DIR)/summary.md $(addprefix $(TIMING_FLAT_DIR)/,$(TIMING_FLAT_SESSIONS)) || status=1; \
	exit $$status

timing-flat-%: $(TIMING_ICG_LIBS)
	@rm -rf $(TIMING_FLAT_DIR)/$*
	@mkdir -p $(TIMING_FLAT_DIR)
	@$(call timing_flat_env,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*))) TIMING_OUT=$(TIMING_FLAT_DIR)/$* \
	  $(TIMING_STA) $(TIMING_SCRIPTS)/flat_timing.tcl > $(TIMING_FLAT_DIR)/$*.log 2>&1 \
	  || { grep '^FAIL' $(TIMING_FLAT_DIR)/$*.log || { echo "FAIL flat timing $*: no verdict, see $(TIMING_FLAT_DIR)/$*.log"; tail -n 3 $(TIMING_FLAT_DIR)/$*.log; }; exit 1; }
	@echo "flat timing $*: $(TIMING_FLAT_DIR)/$*/figures.txt"

# Bad inputs
# Each case changes one input of the func/slow session, which must then fail
# with the message given.
TIMING_CASES_DIR := $(TIMING_DIR)/cases
TIMING_CASE_COPY := g_part[3].u_part

# $(call timing_case,NAME,SETTINGS,MESSAGE)
define timing_case
	@if $(call timing_flat_env,func,slow) $(2) TIMING_OUT=$(TIMING_CASES_DIR)/$(1) \
	  $(TIMING_STA) $(TIMING_SCRIPTS)/flat_timing.tcl > $(TIMING_CASES_DIR)/$(1).log 2>&1; then \
	  echo "$(1): flat timing passed its bad input"; exit 1; fi; \
	grep -q -E "^FAIL flat_timing .*$(3)" $(TIMING_CASES_DIR)/$(1).log \
	  || { echo "$(1): no '$(3)' in $(TIMING_CASES_DIR)/$(1).log"; tail -n 3 $(TIMING_CASES_DIR)/$(1).log; exit 1; }; \
	grep '^FAIL' $(TIMING_CASES_DIR)/$(1).log | cut -c 1-300; \
	echo "$(1): rejected as expected"
endef

timing-flat-cases: $(TIMING_ICG_LIBS)
	@rm -rf $(TIMING_CASES_DIR)
	@mkdir -p $(TIMING_CASES_DIR)
	$(call timing_case,missing_copy_spef,TIMING_COPY_SPEFS="$(TIMING_CASE_COPY)=$(TIMING_CASES_DIR)/absent.spef",missing .*absent.spef)
	@awk '/^\*D_NET/ { nets++ } nets <= 1000' $(TIMING_PART_SPEF) > $(TIMING_CASES_DIR)/first_nets.spef
	$(call timing_case,partial_copy_spef,TIMING_COPY_SPEFS="$(TIMING_CASE_COPY)=$(TIMING_CASES_DIR)/first_nets.spef",[1-9][0-9]* unannotated)
	@head -c 2000000 $(TIMING_PART_SPEF) > $(TIMING_CASES_DIR)/cut.spef
	$(call timing_case,cut_copy_spef,TIMING_COPY_SPEFS="$(TIMING_CASE_COPY)=$(TIMING_CASES_DIR)/cut.spef",syntax error)
	@sed -E '0,/^( *)([A-Za-z0-9]+_ASAP7_75t_[A-Z]+) /s//\1\2_MISSING /' $(TIMING_PART_NETLIST) > $(TIMING_CASES_DIR)/unknown_cell.v
	$(call timing_case,unknown_cell,TIMING_PART_NETLIST=$(TIMING_CASES_DIR)/unknown_cell.v,_MISSING not found)
	@mkdir -p $(TIMING_CASES_DIR)/no_mean_arrival
	@sed -E 's/\[at_mean_arrival ([a-z_]+)\]/[list -clock \1]/' $(TIMING_ROOT)/flow/abarb_top/func.sdc > $(TIMING_CASES_DIR)/no_mean_arrival/func.sdc
	$(call timing_case,no_mean_arrival,TIMING_SDC=$(TIMING_CASES_DIR)/no_mean_arrival/func.sdc,no \[at_mean_arrival core_clk\])
	$(call timing_case,missing_part_view,TIMING_PART_VIEW=$(TIMING_CASES_DIR)/absent.lib,missing .*absent.lib)
	@awk 'function flush() { if (held) printf "%s\n%s", header, body; held = 0 } \
	  /^\*D_NET/ { flush(); header = $$0; held = 1; port = 0; body = ""; next } \
	  held && /^\*P / { port = 1 } \
	  held && /^\*CAP/ { if (port && !done) { split(header, field, " "); header = field[1] " " field[2] " " field[3] + 0.01; done = 1 } \
	    flush(); print; next } \
	  held { body = body $$0 "\n"; next } { print } END { flush() }' $(TIMING_PART_SPEF) > $(TIMING_CASES_DIR)/heavier_boundary.spef
	$(call timing_case,heavier_boundary_net,TIMING_COPY_SPEFS="$(TIMING_CASE_COPY)=$(TIMING_CASES_DIR)/heavier_boundary.spef",boundary nets carry another capacitance)
	@if $(call timing_icg_liberty,$(firstword $(TIMING_ICG_LIBS)),$(TIMING_CASES_DIR)/icg_when_gone.lib) \
	  > $(TIMING_CASES_DIR)/icg_when_gone.log 2>&1; then echo "icg_when_gone: the ICG copy passed a file without the when lines"; exit 1; fi; \
	grep -q -E '^FAIL icg_liberty: .*removed 0 when lines.*expected $(TIMING_ICG_WHEN_LINES)$$' $(TIMING_CASES_DIR)/icg_when_gone.log \
	  || { echo "icg_when_gone: no count failure in $(TIMING_CASES_DIR)/icg_when_gone.log"; tail -n 3 $(TIMING_CASES_DIR)/icg_when_gone.log; exit 1; }; \
	test ! -e $(TIMING_CASES_DIR)/icg_when_gone.lib || { echo "icg_when_gone: a copy was written"; exit 1; }; \
	cut -c 1-300 $(TIMING_CASES_DIR)/icg_when_gone.log; \
	echo "icg_when_gone: rejected as expected"

# Estimated against extracted net capacitance
# The estimate is the flow's own before routing: placement trees with the
# per-layer RC from the kit. The extraction uses the kit's rules.
TIMING_RC_DIR := $(TIMING_DIR)/rc
TIMING_ODB_part = $(TIMING_PART_ODB)
TIMING_ODB_top = $(TIMING_TOP_ODB)
TIMING_RC_LIBS_part = $(TIMING_KIT_LIBS_slow)
TIMING_RC_LIBS_top = $(TIMING_KIT_LIBS_slow) $(TIMING_PART_VIEW)
TIMING_GRT_ODB_part = $(TIMING_PART_GRT_ODB)
TIMING_GRT_ODB_top = $(TIMING_TOP_GRT_ODB)
# The global router's settings of each level, from its config.mk
timing_config = $(shell sed -n 's/^export $(2) = //p' $(TIMING_ROOT)/flow/abarb_$(1)/config.mk)
timing_grt_env = RC_FASTROUTE_TCL=$(TIMING_ROOT)/flow/abarb_$(1)/fastroute.tcl \
  $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,$(name)=$(call timing_config,$(1),$(name)))

timing-rc:
	@status=0; \
	for level in part top; do \
	  $(MAKE) --no-print-directory -f $(TIMING_MAKEFILE) timing-rc-$$level || status=1; \
	done; \
	exit $$status

timing-rc-%:
	@rm -rf $(TIMING_RC_DIR)/$*
	@mkdir -p $(TIMING_RC_DIR)/$*
	@RC_GRT_DATABASE=$(TIMING_GRT_ODB_$*) RC_GRT_SPEF=$(TIMING_RC_DIR)/$*/grt_estimated.spef \
	  RC_LIBS="$(TIMING_RC_LIBS_$*)" RC_LAYER_RC=$(TIMING_KIT_DIR)/layer_rc.tcl $(call timing_grt_env,$*) \
	  $(TIMING_OPENROAD) $(TIMING_SCRIPTS)/net_caps_grt.tcl > $(TIMING_RC_DIR)/$*_grt.log 2>&1 \
	  || { grep '^FAIL' $(TIMING_RC_DIR)/$*_grt.log || { echo "FAIL rc $*: no estimate after global route, see $(TIMING_RC_DIR)/$*_grt.log"; tail -n 3 $(TIMING_RC_DIR)/$*_grt.log; }; exit 1; }
	@RC_DATABASE=$(TIMING_ODB_$*) RC_LIBS="$(TIMING_RC_LIBS_$*)" RC_LAYER_RC=$(TIMING_KIT_DIR)/layer_rc.tcl \
	  RC_GRT_SPEF=$(TIMING_RC_DIR)/$*/grt_estimated.spef RC_RULES=$(TIMING_PLATFORM_DIR)/rcx_patterns.rules RC_WORK=$(TIMING_RC_DIR)/$* RC_OUT=$(TIMING_RC_DIR)/$*/nets.csv \
	  $(TIMING_OPENROAD) $(TIMING_SCRIPTS)/net_caps.tcl > $(TIMING_RC_DIR)/$*.log 2>&1 \
	  || { grep '^FAIL' $(TIMING_RC_DIR)/$*.log || { echo "FAIL rc $*: no verdict, see $(TIMING_RC_DIR)/$*.log"; tail -n 3 $(TIMING_RC_DIR)/$*.log; }; exit 1; }
	@$(TIMING_FIGURES) rc --table $(TIMING_RC_DIR)/$*/nets.csv --level $* \
	  --run "$(call timing_run,$(TIMING_ODB_$*)) against the estimate of $(call timing_run,$(TIMING_GRT_ODB_$*))" \
	  --out $(TIMING_RC_DIR)/$*/figures.txt

# Post-CTS stage margin against routed slack
# Both sessions read the SDC as the flow does, at the slow corner, so only
# parasitics and the repairs after the tree differ.
TIMING_MARGIN_DIR := $(TIMING_DIR)/margins
TIMING_CTS_MARGIN ?= $(shell sed -n 's/^KIT_SETUP_MARGIN_CTS := //p' $(TIMING_KIT_DIR)/stage_margins.mk 2>/dev/null)
TIMING_CTS_ODB_part = $(TIMING_PART_CTS_ODB)
TIMING_CTS_ODB_top = $(TIMING_TOP_CTS_ODB)
TIMING_SPEF_part = $(TIMING_PART_SPEF)
TIMING_SPEF_top = $(TIMING_TOP_SPEF)
TIMING_FLOW_SDC_part = $(TIMING_ROOT)/flow/abarb_part/func.sdc
TIMING_FLOW_SDC_top = $(TIMING_ROOT)/flow/abarb_top/func.sdc

timing-margins:
	@status=0; \
	for level in part top; do \
	  $(MAKE) --no-print-directory -f $(TIMING_MAKEFILE) timing-margins-$$level || status=1; \
	done; \
	exit $$status

# $(call timing_slack,LEVEL,DATABASE,PARASITICS,NAME)
define timing_slack
	@env -u SIGNOFF_MODE SLACK_DATABASE=$(2) SLACK_PARASITICS=$(3) SLACK_LIBS="$(TIMING_RC_LIBS_$(1))" \
	  SLACK_SDC=$(TIMING_FLOW_SDC_$(1)) SLACK_LAYER_RC=$(TIMING_KIT_DIR)/layer_rc.tcl \
	  SLACK_OUT=$(TIMING_MARGIN_DIR)/$(1)/$(4).csv \
	  $(TIMING_OPENROAD) $(TIMING_SCRIPTS)/endpoint_slack.tcl > $(TIMING_MARGIN_DIR)/$(1)/$(4).log 2>&1 \
	  || { grep '^FAIL' $(TIMING_MARGIN_DIR)/$(1)/$(4).log || { echo "FAIL margins $(1): no verdict, see $(TIMING_MARGIN_DIR)/$(1)/$(4).log"; tail -n 3 $(TIMING_MARGIN_DIR)/$(1)/$(4).log; }; exit 1; }
endef

timing-margins-%:
	@test -n "$(TIMING_CTS_MARGIN)" || { echo "FAIL margins $*: no KIT_SETUP_MARGIN_CTS in $(TIMING_KIT_DIR)/stage_margins.mk"; exit 1; }
	@rm -rf $(TIMING_MARGIN_DIR)/$*
	@mkdir -p $(TIMING_MARGIN_DIR)/$*
	$(call timing_slack,$*,$(TIMING_CTS_ODB_$*),estimate,cts)
	$(call timing_slack,$*,$(TIMING_ODB_$*),$(TIMING_SPEF_$*),final)
	@$(TIMING_FIGURES) margins --cts $(TIMING_MARGIN_DIR)/$*/cts.csv --final $(TIMING_MARGIN_DIR)/$*/final.csv \
	  --margin $(TIMING_CTS_MARGIN) --level $* \
	  --run "$(call timing_run,$(TIMING_CTS_ODB_$*)) and $(call timing_run,$(TIMING_ODB_$*))" \
	  --out $(TIMING_MARGIN_DIR)/$*/figures.txt

# Bad tables for the two correlations, made from the partition's own
# figures: every estimate doubled, and one endpoint that met the post-CTS
# margin failing after routing.
.PHONY: timing-cases timing-figures-cases

timing-cases:
	@status=0; \
	for target in timing-flat-cases timing-figures-cases; do \
	  $(MAKE) --no-print-directory -f $(TIMING_MAKEFILE) $$target || status=1; \
	done; \
	exit $$status

timing-figures-cases:
	@test -f $(TIMING_RC_DIR)/part/nets.csv || { echo "FAIL: no $(TIMING_RC_DIR)/part/nets.csv, run timing-rc-part first"; exit 1; }
	@test -f $(TIMING_MARGIN_DIR)/part/cts.csv || { echo "FAIL: no $(TIMING_MARGIN_DIR)/part/cts.csv, run timing-margins-part first"; exit 1; }
	@mkdir -p $(TIMING_CASES_DIR)
	@awk -F, -v OFS=, 'NR > 1 { $$3 = 2 * $$3 } { print }' $(TIMING_RC_DIR)/part/nets.csv > $(TIMING_CASES_DIR)/doubled_estimate.csv
	@if $(TIMING_FIGURES) rc --table $(TIMING_CASES_DIR)/doubled_estimate.csv --level part --run "doubled estimate" \
	  > $(TIMING_CASES_DIR)/doubled_estimate.log 2>&1; then echo "doubled_estimate: the correlation passed its bad table"; exit 1; fi
	@grep -q 'median_ratio .* missed' $(TIMING_CASES_DIR)/doubled_estimate.log \
	  || { echo "doubled_estimate: no missed median in $(TIMING_CASES_DIR)/doubled_estimate.log"; exit 1; }
	@echo "doubled_estimate: rejected as expected"
	@awk -F, -v OFS=, -v margin=$(TIMING_CTS_MARGIN) 'NR > 1 && !done && $$2 >= margin { $$2 = -1; done = 1 } { print }' \
	  $(TIMING_MARGIN_DIR)/part/cts.csv > $(TIMING_CASES_DIR)/lost_endpoint.csv
	@if $(TIMING_FIGURES) margins --cts $(TIMING_MARGIN_DIR)/part/cts.csv --final $(TIMING_CASES_DIR)/lost_endpoint.csv \
	  --margin $(TIMING_CTS_MARGIN) --level part --run "one endpoint lost" > $(TIMING_CASES_DIR)/lost_endpoint.log 2>&1; then \
	  echo "lost_endpoint: the margin check passed its bad table"; exit 1; fi
	@grep -q 'met_then_failed 1 ' $(TIMING_CASES_DIR)/lost_endpoint.log \
	  || { echo "lost_endpoint: no lost endpoint in $(TIMING_CASES_DIR)/lost_endpoint.log"; exit 1; }
	@echo "lost_endpoint: rejected as expected"
