# Implementation of abarb_top through placement, with abarb_part as an abstract
#
# Each stage runs when the content of its inputs changes: a stage's stamp is
# the list of its inputs' checksums, rewritten only when one differs, so a
# touched file with the same content starts nothing.
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(PROJECT_ROOT)/build
TOP_BUILD := $(BUILD)/top
TOP_FLOW := $(PROJECT_ROOT)/flow/abarb_top
PART_VIEWS ?= $(BUILD)/part_views
# The partition's views come from its final database and extraction, or
# from an earlier stage named here (place, cts).
PART_VIEW_STAGE ?= final
PART_DATABASE_place := $(BUILD)/part/3_place.odb
PART_DATABASE_cts := $(BUILD)/part/4_cts.odb
PART_DATABASE_final := $(BUILD)/part/6_final.odb
PART_DATABASE ?= $(PART_DATABASE_$(PART_VIEW_STAGE))
PART_SPEF ?= $(if $(filter final,$(PART_VIEW_STAGE)),$(BUILD)/part/6_final.spef)
PART_CLOCK_TREE := $(if $(filter place,$(PART_VIEW_STAGE)),0,1)
PART_SDC ?= $(PROJECT_ROOT)/flow/abarb_part/func.sdc
KIT_DIR ?= $(BUILD)/kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES := 8

-include $(KIT_DIR)/dont_use.mk $(KIT_DIR)/clock_cells.mk $(KIT_DIR)/stage_margins.mk

# The longest wire that the top's repair leaves unbuffered
# (flow/abarb_top/wire_length.tcl), from the kit's layer RC and the cells'
# slew limit
TOP_SLEW_LIBERTY := $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*))
$(TOP_BUILD)/wire_length.mk: $(TOP_FLOW)/wire_length.tcl $(KIT_DIR)/layer_rc.tcl
	@mkdir -p $(dir $@)
	KIT_DIR=$(KIT_DIR) SLEW_LIBERTY=$(TOP_SLEW_LIBERTY) WIRE_LENGTH_MK=$@ tclsh $<
-include $(TOP_BUILD)/wire_length.mk
TOP_REPAIR := $(PROJECT_ROOT)/flow/common/repair_design.tcl

STAMPS := $(TOP_BUILD)/stamps
RESULTS := $(TOP_BUILD)/results
REPORTS := $(TOP_BUILD)/reports

# ORFS with the project's settings
# DONT_USE_CELLS goes on the command line because the platform assigns it
# after the design's config.
# One stage at a time, as the flow's stage targets are not ordered
ORFS := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  PART_VIEWS=$(PART_VIEWS) KIT_DIR=$(KIT_DIR) \
  WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(RESULTS) LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=$(NUM_CORES) CTS_BUF_LIST="$(KIT_CTS_BUF_LIST)" \
  DONT_USE_CELLS="$(KIT_DONT_USE_CELLS)" MAX_WIRE_LENGTH=$(TOP_MAX_WIRE_LENGTH)

.PHONY: part-abstract top-synth top-floorplan top-place top-floorplan-case FORCE
.DELETE_ON_ERROR:

# $(call stamp,NAME,FILES,SETTINGS)
define stamp
$(STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $(STAMPS)
	@tmp=$$@.new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > "$$$$tmp"; \
	if cmp -s "$$$$tmp" $$@; then rm "$$$$tmp"; else mv "$$$$tmp" $$@; echo "$(1): inputs changed"; fi
endef

# Partition abstract
PART_CORNERS := slow typical fast
PART_VT := LVT SLVT
part_libs = $(filter-out %FAKE.lib,$(foreach vt,$(PART_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)))
PART_LIB_slow := $(call part_libs,SS)
PART_LIB_typical := $(call part_libs,TT)
PART_LIB_fast := $(call part_libs,FF)
PART_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
PART_VIEW_FILES := $(PART_VIEWS)/abarb_part.lef $(foreach corner,$(PART_CORNERS),$(PART_VIEWS)/abarb_part_$(corner).lib) \
  $(PART_VIEWS)/scan_chains.json

$(eval $(call stamp,part_views,$(PART_DATABASE) $(PART_SPEF) $(PART_SDC) $(TOP_FLOW)/part_views.tcl $(PROJECT_ROOT)/scripts/part_view_outputs.tcl $(KIT_DIR)/layer_rc.tcl,$(PART_VT) $(PART_MACRO_LIBS) $(PART_VIEW_STAGE) $(PART_CLOCK_TREE)))

# One session per corner, the slow one writes the LEF too. Each session
# loads its corner's Liberty alone, so that the clock-to-output of one
# corner never reaches another corner's view.
$(PART_VIEWS)/abarb_part_%.lib: $(STAMPS)/part_views.sum
	@mkdir -p $(PART_VIEWS) $(TOP_BUILD)/logs
	PART_CORNER=$* PART_VIEWS_DIR=$(PART_VIEWS) PART_DATABASE=$(PART_DATABASE) PART_SDC=$(PART_SDC) \
	PART_SPEF="$(PART_SPEF)" PART_VIEW_STAGE=$(PART_VIEW_STAGE) PART_CLOCK_TREE=$(PART_CLOCK_TREE) \
	PART_LIB_FILES="$(PART_LIB_$*) $(PART_MACRO_LIBS)" KIT_DIR=$(KIT_DIR) \
	openroad -no_init -exit -threads $(NUM_CORES) $(TOP_FLOW)/part_views.tcl > $(TOP_BUILD)/logs/part_views_$*.log 2>&1

$(PART_VIEWS)/abarb_part.lef: $(PART_VIEWS)/abarb_part_slow.lib

# The partition's chain report, which the top's stitching follows
$(PART_VIEWS)/scan_chains.json: $(STAMPS)/part_views.sum
	@mkdir -p $(PART_VIEWS)
	cp $(dir $(PART_DATABASE))scan_chains.json $@

part-abstract: $(PART_VIEW_FILES)

# Synthesis
SYNTH_INPUTS := $(PROJECT_ROOT)/rtl/abarb_pkg.sv $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv) \
  $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv) $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc $(TOP_FLOW)/synth_blackbox.tcl \
  $(PART_VIEW_FILES) $(KIT_DIR)/dont_use.mk

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(NUM_CORES)))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-synth: $(RESULTS)/1_synth.odb

# Floorplan, partitions, pins and grid
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/floorplan.tcl \
  $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/scan_swap.tcl $(PART_VIEW_FILES) $(KIT_DIR)/layer_rc.tcl \
  $(PROJECT_ROOT)/scripts/check_top_floorplan

$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(NUM_CORES)))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan
	$(PROJECT_ROOT)/scripts/check_top_floorplan $@ $(TOP_FLOW)/config.mk > $(REPORTS)/check_top_floorplan.log 2>&1 \
	  || { cat $(REPORTS)/check_top_floorplan.log; rm -f $@; exit 1; }

top-floorplan: $(RESULTS)/2_floorplan.odb

# Placement
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc \
  $(TOP_FLOW)/report_place.tcl $(PART_VIEW_FILES) $(TOP_FLOW)/global_place.tcl \
  $(PROJECT_ROOT)/flow/common/scan_stitch.tcl $(TOP_REPAIR)

$(eval $(call stamp,place,$(PLACE_INPUTS),$(NUM_CORES) $(KIT_DRV_MARGIN_PLACE) $(TOP_MAX_WIRE_LENGTH)))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) SLEW_MARGIN=$(KIT_DRV_MARGIN_PLACE) CAP_MARGIN=$(KIT_DRV_MARGIN_PLACE) do-place
	PLACE_DATABASE=$@ PART_VIEWS=$(PART_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) \
	SDC_FILE=$(TOP_FLOW)/func.sdc REPORT_DIR=$(REPORTS) \
	openroad -no_init -exit -threads $(NUM_CORES) $(TOP_FLOW)/report_place.tcl > $(TOP_BUILD)/logs/report_place.log 2>&1
	@cat $(REPORTS)/place_timing_slow.rpt

top-place: $(RESULTS)/3_place.odb

# The floorplan check must reject the bad floorplan kept as a test case
FLOORPLAN_CASE_FAULTS := channels: rows: orientation: 'pin edge: g_part' 'pin edge: port' 'layers: port'

top-floorplan-case: $(PART_VIEWS)/abarb_part.lef
	@mkdir -p $(REPORTS)
	@CHECK_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PART_VIEWS)/abarb_part.lef" \
	  $(PROJECT_ROOT)/scripts/check_top_floorplan $(PROJECT_ROOT)/tests/cases/top_floorplan_bad.def $(TOP_FLOW)/config.mk \
	  > $(REPORTS)/check_top_floorplan_case.log 2>&1; \
	  if [ $$? -ne 1 ]; then echo "check_top_floorplan passed or crashed on the bad case"; exit 1; fi
	@for fault in $(FLOORPLAN_CASE_FAULTS); do \
	  grep -q "^FAIL $$fault" $(REPORTS)/check_top_floorplan_case.log || { echo "check_top_floorplan missed '$$fault'"; exit 1; }; \
	done
	@echo "check_top_floorplan rejects tests/cases/top_floorplan_bad.def"

# Clock tree, with setup and hold repair against the built tree
CTS_INPUTS := $(RESULTS)/3_place.odb $(TOP_FLOW)/cts.tcl $(PROJECT_ROOT)/flow/common/post_cts.tcl $(KIT_DIR)/stage_margins.mk $(TOP_REPAIR)
$(eval $(call stamp,cts,$(CTS_INPUTS),$(NUM_CORES) $(KIT_SETUP_MARGIN_CTS) $(KIT_DRV_MARGIN_CTS)))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) SETUP_SLACK_MARGIN=$(KIT_SETUP_MARGIN_CTS) SLEW_MARGIN=$(KIT_DRV_MARGIN_CTS) CAP_MARGIN=$(KIT_DRV_MARGIN_CTS) do-cts

top-cts: $(RESULTS)/4_cts.odb

# Global route and its repair
GRT_INPUTS := $(RESULTS)/4_cts.odb $(TOP_FLOW)/fastroute.tcl $(TOP_REPAIR) $(PROJECT_ROOT)/flow/common/grt_repair.tcl
$(eval $(call stamp,grt,$(GRT_INPUTS),$(NUM_CORES) $(KIT_SETUP_MARGIN_GRT) $(KIT_DRV_MARGIN_GRT)))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(ORFS) SETUP_SLACK_MARGIN=$(KIT_SETUP_MARGIN_GRT) SLEW_MARGIN=$(KIT_DRV_MARGIN_GRT) CAP_MARGIN=$(KIT_DRV_MARGIN_GRT) do-5_1_grt

top-grt: $(RESULTS)/5_1_grt.odb

# Detailed route and fill cells
$(eval $(call stamp,route,$(RESULTS)/5_1_grt.odb,$(NUM_CORES)))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(RESULTS)/5_route.odb

# Final database, extraction, netlist and GDS
$(eval $(call stamp,final,$(RESULTS)/5_route.odb $(PROJECT_ROOT)/flow/common/eco.tcl $(PROJECT_ROOT)/flow/common/eco_route.tcl $(TOP_FLOW)/fastroute.tcl,$(NUM_CORES)))

# The partition's GDS goes into the top's, and its memories' cells stay
# empty, as in the partition.
TOP_GDS_ARGS := ADDITIONAL_GDS=$(BUILD)/part/6_final.gds GDS_ALLOW_EMPTY='fake.*'

# As in the partition, the final stage extracts the routed database. Two ECO
# rounds follow, each on a new extraction:
# - flow/common/eco_route.tcl times the extraction at SS and FF, then
#   sizes the drivers of nets over a working slew limit (20% under the
#   libraries') against that extraction, repairs hold with a margin of
#   15 ps, timing the nets that the repair makes on a scaled placement
#   estimate, sizes again, and routes the design again from the global
#   routes (see the script for why the whole design and for the figures).
#   top-route-7 missed hold at sign-off by -20.5 ps at FF and slew on 20
#   pins, where the flow's estimates and its slow-only last report had read
#   them met; top-route-8 closed hold this way and left 17 slew pins.
# - flow/common/eco.tcl repairs setup and slew by threshold swaps that keep
#   every footprint and wire. Its own timing read the worst port path
#   (merge_ready into the skid entry's clock gate) 15.6 ps kinder than
#   sign-off on top-route-6 (+13.5 ps against -2.1 ps), so the top's setup
#   swaps go on until 20 ps are spare.
# The final report then extracts again, writes the netlist and streams the
# GDS.
#
# The global router's layers, as the flow's configuration sets them
TOP_ROUTING_LAYERS := $(shell sed -n 's/^export \(M[A-Z]*_ROUTING_LAYER\) *= *\(M[0-9]\) *$$/\1=\2/p' $(TOP_FLOW)/config.mk)
TOP_ECO_COMMON := ECO_SDC_FILE=$(TOP_FLOW)/func.sdc ECO_SPEF=$(RESULTS)/6_final.spef \
  DONT_USE_CELLS="$(KIT_DONT_USE_CELLS)" LAYER_PARASITICS_FILE=$(KIT_DIR)/layer_rc.tcl ECO_REPORT_DIR=$(REPORTS)
TOP_ECO_ROUTE_ENV := $(TOP_ECO_COMMON) ECO_DATABASE=$(RESULTS)/6_final.odb ECO_OUTPUT=$(RESULTS)/6_1_fill.odb \
  ECO_SLOW_LIB_FILES="$(PART_LIB_slow) $(PART_VIEWS)/abarb_part_slow.lib" \
  ECO_FAST_LIB_FILES="$(PART_LIB_fast) $(PART_VIEWS)/abarb_part_fast.lib" \
  FASTROUTE_TCL=$(TOP_FLOW)/fastroute.tcl $(TOP_ROUTING_LAYERS) ECO_HOLD_MARGIN_PS=15
TOP_ECO_ENV := $(TOP_ECO_COMMON) ECO_DATABASE=$(RESULTS)/6_final.odb ECO_OUTPUT=$(RESULTS)/6_1_fill.odb \
  ECO_SETUP_SPARE_PS=20 ECO_LIB_FILES="$(PART_LIB_slow) $(PART_VIEWS)/abarb_part_slow.lib"

# The two ECO rounds' database and extraction are kept as 6_eco.odb and
# 6_eco.spef, so that the hold round below starts again from them alone.
$(RESULTS)/6_eco.odb: $(STAMPS)/final.sum
	$(ORFS) do-finish
	$(TOP_ECO_ROUTE_ENV) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/common/eco_route.tcl > $(TOP_BUILD)/logs/6_eco_route.log 2>&1
	grep FLW-089 $(TOP_BUILD)/logs/6_eco_route.log
	$(ORFS) do-6_report
	$(TOP_ECO_ENV) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/common/eco.tcl > $(TOP_BUILD)/logs/6_eco.log 2>&1
	grep FLW-088 $(TOP_BUILD)/logs/6_eco.log
	$(ORFS) do-6_report
	cp $(RESULTS)/6_final.spef $(RESULTS)/6_eco.spef
	cp $(RESULTS)/6_final.odb $@

# Hold by threshold swaps on the final extraction (flow/common/eco_hold.tcl):
# the rerouting round repairs hold on its first extraction, and on
# top-route-12 detailed routing then left one endpoint 0.122 ps short at FF.
# This round times SS, TT and FF, swaps only twins of one footprint, so that
# no wire moves, and is followed by the final report's extraction and the
# GDS.
TOP_ECO_HOLD_ENV := ECO_SDC_FILE=$(TOP_FLOW)/func.sdc ECO_DATABASE=$(RESULTS)/6_final.odb \
  ECO_SPEF=$(RESULTS)/6_final.spef ECO_OUTPUT=$(RESULTS)/6_1_fill.odb \
  ECO_SLOW_LIB_FILES="$(PART_LIB_slow) $(PART_VIEWS)/abarb_part_slow.lib" \
  ECO_TYPICAL_LIB_FILES="$(PART_LIB_typical) $(PART_VIEWS)/abarb_part_typical.lib" \
  ECO_FAST_LIB_FILES="$(PART_LIB_fast) $(PART_VIEWS)/abarb_part_fast.lib" \
  ECO_HOLD_TARGET_PS=3 ECO_SETUP_FLOOR_PS=20
$(eval $(call stamp,hold,$(RESULTS)/6_eco.odb $(RESULTS)/6_eco.spef $(PROJECT_ROOT)/flow/common/eco_hold.tcl $(TOP_FLOW)/func.sdc \
  $(foreach corner,$(PART_CORNERS),$(PART_VIEWS)/abarb_part_$(corner).lib),$(NUM_CORES)))

$(RESULTS)/6_final.odb: $(STAMPS)/hold.sum
	cp $(RESULTS)/6_eco.odb $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_eco.spef $(RESULTS)/6_final.spef
	$(TOP_ECO_HOLD_ENV) openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/common/eco_hold.tcl > $(TOP_BUILD)/logs/6_eco_hold.log 2>&1
	grep -E 'FLW-090[2-5]' $(TOP_BUILD)/logs/6_eco_hold.log
	$(ORFS) do-6_report
	$(ORFS) $(TOP_GDS_ARGS) do-gds

top-final: $(RESULTS)/6_final.odb

.PHONY: top-cts top-grt top-route top-final
