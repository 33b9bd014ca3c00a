# Kit set-up and the abarb_part flow through placement
#
# A stage runs again only when the content of its inputs changes. Its stamp
# holds the checksum of those files and settings and is rewritten only when
# that differs, so a touched file with the same content starts nothing.
PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PART_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
PART_PLATFORM_DIR := $(PART_FLOW_HOME)/platforms/asap7
PART_KIT_DIR ?= $(PART_ROOT)/build/kit
PART_WORK ?= $(PART_ROOT)/build/part
PART_CONFIG := $(PART_ROOT)/flow/abarb_part/config.mk
PART_CORES ?= 6
PART_VT := $(shell sed -n 's/^export ASAP7_USE_VT = //p' $(PART_CONFIG))

PART_RESULTS := $(PART_WORK)/results/asap7/abarb_part/base
PART_LOGS := $(PART_WORK)/logs/asap7/abarb_part/base
PART_REPORTS := $(PART_WORK)/reports/asap7/abarb_part/base
PART_STAMPS := $(PART_WORK)/stamps

.PHONY: kit part-synth part-floorplan part-place ci-part-place part-check-faults part-clean PART_FORCE

# $(call part_stamp,NAME,FILES,SETTINGS)
define part_stamp
$(PART_STAMPS)/$(1).sum: PART_FORCE $(2)
	@mkdir -p $(PART_STAMPS)
	@tmp=$$@.new.$$$$$$$$; { cat $(2) | sha256sum; echo '$(3)'; } > "$$$$tmp"; \
	if cmp -s "$$$$tmp" $$@; then rm "$$$$tmp"; else mv "$$$$tmp" $$@; echo "$(1): inputs changed"; fi
endef

# Kit
# Each script reads the installed kit and writes one file under build/kit.
include $(PART_ROOT)/flow/common/track_use.mk
PART_KIT_ENV := PLATFORM_DIR=$(PART_PLATFORM_DIR) KIT_DIR=$(PART_KIT_DIR) ASAP7_USE_VT="$(PART_VT)" KIT_TRACK_USE="$(KIT_TRACK_USE)"
PART_KIT_FILES := $(PART_KIT_DIR)/dont_use.mk $(PART_KIT_DIR)/clock_cells.mk \
  $(PART_KIT_DIR)/layer_rc.tcl $(PART_KIT_DIR)/stage_margins.mk

$(eval $(call part_stamp,kit,$(wildcard $(PART_ROOT)/flow/common/kit_*.tcl) $(PART_PLATFORM_DIR)/config.mk \
  $(PART_PLATFORM_DIR)/setRC.tcl $(PART_PLATFORM_DIR)/rcx_patterns.rules,$(PART_VT) $(KIT_TRACK_USE)))

$(PART_KIT_DIR)/dont_use.mk: $(PART_STAMPS)/kit.sum
	@mkdir -p $(PART_KIT_DIR)
	$(PART_KIT_ENV) tclsh $(PART_ROOT)/flow/common/kit_dont_use.tcl
	$(PART_KIT_ENV) tclsh $(PART_ROOT)/flow/common/kit_clock_cells.tcl
	$(PART_KIT_ENV) tclsh $(PART_ROOT)/flow/common/kit_layer_rc.tcl
	$(PART_KIT_ENV) sta -no_init -no_splash -exit $(PART_ROOT)/flow/common/kit_stage_margins.tcl > $(PART_KIT_DIR)/stage_margins.log
	@tail -n 5 $(PART_KIT_DIR)/stage_margins.log

$(filter-out $(PART_KIT_DIR)/dont_use.mk,$(PART_KIT_FILES)): $(PART_KIT_DIR)/dont_use.mk

kit: $(PART_KIT_FILES)

-include $(filter %.mk,$(PART_KIT_FILES))

# ORFS with the partition's settings
# DONT_USE_CELLS goes on the command line because the platform assigns it
# after the design's config. Synthesis also bars SLVT, which only timing
# repair may bring in.
# One stage at a time: the flow's stage targets are not ordered among
# themselves, so a parallel make above would start them together.
PART_ORFS := $(MAKE) -j 1 --no-print-directory -f $(PART_FLOW_HOME)/Makefile -C $(PART_FLOW_HOME) \
  DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) KIT_DIR=$(PART_KIT_DIR) \
  NUM_CORES=$(PART_CORES) CTS_BUF_LIST="$(KIT_CTS_BUF_LIST)"
PART_DONT_USE := $(KIT_DONT_USE_CELLS)
PART_SYNTH_DONT_USE := $(KIT_DONT_USE_CELLS) *_ASAP7_75t_SL

# Synthesis
PART_RTL := $(PART_ROOT)/rtl/abarb_pkg.sv $(sort $(wildcard $(PART_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PART_ROOT)/rtl/part/*.sv))
$(eval $(call part_stamp,synth,$(PART_RTL) $(PART_CONFIG) $(PART_KIT_DIR)/dont_use.mk,$(PART_SYNTH_DONT_USE)))

$(PART_WORK)/1_synth.odb: $(PART_STAMPS)/synth.sum
	$(PART_ORFS) DONT_USE_CELLS="$(PART_SYNTH_DONT_USE)" clean_synth synth
	grep -E "Chip area|cells$$" $(PART_REPORTS)/synth_stat.txt | tail -n 3
	cp $(PART_RESULTS)/1_2_yosys.v $(PART_WORK)/1_synth.v
	cp $(PART_RESULTS)/1_synth.odb $@

part-synth: $(PART_WORK)/1_synth.odb

# Floorplan, macros, taps, power grid and scan swap
# The constraints enter here: the synthesized netlist is read again with the
# current SDC, which takes seconds where synthesis takes a minute.
PART_FLOORPLAN_SCRIPTS := $(addprefix $(PART_ROOT)/flow/abarb_part/,func.sdc floorplan.tcl pins.tcl \
  scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl)
$(eval $(call part_stamp,floorplan,$(PART_STAMPS)/synth.sum $(PART_CONFIG) $(PART_FLOORPLAN_SCRIPTS) \
  $(PART_KIT_FILES),$(PART_DONT_USE) $(KIT_SETUP_MARGIN_FLOORPLAN)))

$(PART_WORK)/2_floorplan.odb: $(PART_STAMPS)/floorplan.sum $(PART_WORK)/1_synth.odb
	cp $(PART_ROOT)/flow/abarb_part/func.sdc $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-1_synth
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" SETUP_SLACK_MARGIN=$(KIT_SETUP_MARGIN_FLOORPLAN) do-floorplan
	cp $(PART_RESULTS)/2_floorplan.odb $@

part-floorplan: $(PART_WORK)/2_floorplan.odb

# Placement and its setup repair
$(eval $(call part_stamp,place,$(PART_STAMPS)/floorplan.sum $(addprefix $(PART_ROOT)/flow/abarb_part/,global_place.tcl place_repair.tcl) \
  $(PART_ROOT)/flow/common/scan_stitch.tcl,$(KIT_SETUP_MARGIN_PLACE) $(KIT_DRV_MARGIN_PLACE)))

$(PART_WORK)/3_place.odb: $(PART_STAMPS)/place.sum $(PART_WORK)/2_floorplan.odb
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" PART_SETUP_MARGIN=$(KIT_SETUP_MARGIN_PLACE) \
	  SLEW_MARGIN=$(KIT_DRV_MARGIN_PLACE) CAP_MARGIN=$(KIT_DRV_MARGIN_PLACE) do-place
	cp $(PART_RESULTS)/3_place.odb $@
	cp $(PART_RESULTS)/3_place.sdc $(PART_WORK)/3_place.sdc
	cp $(PART_RESULTS)/scan_chains.json $(PART_WORK)/scan_chains.json

part-place: $(PART_WORK)/3_place.odb

# CI: the flow through global placement, its logs and the floorplan check
# A constraint that matches nothing, an unconstrained endpoint or a failed
# macro placement shows in the stage logs; the check reads the supply
# connections, macros, pins and scan flops from the database.
PART_CI_FAULTS := \[WARNING STA-[0-9]+\] .* not found|unconstrained endpoint|missing set_(input|output)_delay|unclocked|\[ERROR |MPL-[0-9]+\] .*(fail|overlap|outside)

$(PART_WORK)/3_3_place_gp.odb: $(PART_STAMPS)/place.sum $(PART_WORK)/2_floorplan.odb
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(PART_RESULTS)/scan_chains.json $(PART_WORK)/scan_chains.json
	cp $(PART_RESULTS)/3_3_place_gp.odb $@

ci-part-place: $(PART_WORK)/3_3_place_gp.odb
	@if grep -E -i "$(PART_CI_FAULTS)" $(PART_LOGS)/1_*.log $(PART_LOGS)/2_*.log $(PART_LOGS)/3_1_*.log $(PART_LOGS)/3_2_*.log $(PART_LOGS)/3_3_*.log; then \
	  echo "ci-part-place: the flow logs above show a fault"; exit 1; fi
	CHECK_ODB=$(PART_WORK)/3_3_place_gp.odb CHECK_CONFIG=$(PART_CONFIG) \
	  openroad -no_init -no_splash -exit $(PART_ROOT)/scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory part-check-faults PART_WORK=$(PART_WORK) PART_KIT_DIR=$(PART_KIT_DIR)

# The floorplan check must fail on a database with one fault of each kind
PART_FAULTS := $(PART_WORK)/tests/floorplan_faults
part-check-faults: $(PART_WORK)/3_3_place_gp.odb
	@mkdir -p $(dir $(PART_FAULTS))
	CASE_INPUT=$< CASE_OUTPUT=$(PART_FAULTS).odb \
	  openroad -no_init -no_splash -exit $(PART_ROOT)/tests/cases/floorplan_faults.tcl > $(PART_FAULTS).log 2>&1
	@if CHECK_ODB=$(PART_FAULTS).odb CHECK_CONFIG=$(PART_ROOT)/tests/cases/floorplan_faults.mk \
	  openroad -no_init -no_splash -exit $(PART_ROOT)/scripts/check_floorplan.tcl > $(PART_FAULTS).check 2>&1; then \
	  echo "part-check-faults: check_floorplan passed a faulted database"; exit 1; fi
	@for fault in "MAX_ROUTING_LAYER is M7" "pins: out_valid is on M4" "pins: out_valid is not on the south edge" \
	  "pool: 1 pairs" "keep-out:" "scan: 1 flops" "chains: scan_in\\[1\\] ends"; do \
	  grep -q "FAIL .*$$fault" $(PART_FAULTS).check || { echo "part-check-faults: no failure for '$$fault'"; exit 1; }; done
	@grep FAIL $(PART_FAULTS).check

part-clean:
	rm -rf $(PART_WORK)

# Clock tree, with setup and hold repair against the built tree
$(eval $(call part_stamp,cts,$(PART_STAMPS)/place.sum $(PART_ROOT)/flow/common/post_cts.tcl $(PART_ROOT)/flow/common/repair_design.tcl,$(KIT_SETUP_MARGIN_CTS) $(KIT_DRV_MARGIN_CTS)))

$(PART_WORK)/4_cts.odb: $(PART_STAMPS)/cts.sum $(PART_WORK)/3_place.odb
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" SETUP_SLACK_MARGIN=$(KIT_SETUP_MARGIN_CTS) \
	  SLEW_MARGIN=$(KIT_DRV_MARGIN_CTS) CAP_MARGIN=$(KIT_DRV_MARGIN_CTS) do-cts
	cp $(PART_RESULTS)/4_cts.odb $@

part-cts: $(PART_WORK)/4_cts.odb

# Global route and its repair
$(eval $(call part_stamp,grt,$(PART_STAMPS)/cts.sum $(addprefix $(PART_ROOT)/flow/abarb_part/,fastroute.tcl),$(KIT_SETUP_MARGIN_GRT) $(KIT_DRV_MARGIN_GRT)))

$(PART_WORK)/5_1_grt.odb: $(PART_STAMPS)/grt.sum $(PART_WORK)/4_cts.odb
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" SETUP_SLACK_MARGIN=$(KIT_SETUP_MARGIN_GRT) \
	  SLEW_MARGIN=$(KIT_DRV_MARGIN_GRT) CAP_MARGIN=$(KIT_DRV_MARGIN_GRT) do-5_1_grt
	cp $(PART_RESULTS)/5_1_grt.odb $@

part-grt: $(PART_WORK)/5_1_grt.odb

# Detailed route and fill cells
$(eval $(call part_stamp,route,$(PART_STAMPS)/grt.sum,))

$(PART_WORK)/5_route.odb: $(PART_STAMPS)/route.sum $(PART_WORK)/5_1_grt.odb
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PART_RESULTS)/5_route.odb $@

part-route: $(PART_WORK)/5_route.odb

# Final database, extraction, netlist and GDS
# The flow's final stage extracts the routed database. The top routes M6
# over the partition, which its own extraction leaves out, so the routed
# database is extracted again with a grounded wire on every M6 track above
# it (scripts/m6_coupling.tcl), the bound that make coupling-part judges. The
# ECO then repairs setup and slew against that extraction by threshold
# swaps, which keep
# every footprint and wire (flow/common/eco.tcl), writes the fill stage's
# database again, and the final report extracts, writes the netlist and
# streams the GDS from it. With ECO_ROUTE=1 it may also buffer, and reroutes
# the touched nets; on part-route-2 that stopped in detailed routing with
# DRT-1231 on a net it had not touched.
PART_LIB_SS := $(sort $(filter-out %FAKE.lib,$(foreach vt,$(PART_VT), \
  $(wildcard $(PART_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2[12]*.lib*))))
PART_COVER_SPEF := $(PART_RESULTS)/6_final_m6_cover.spef
PART_ECO_ENV := ECO_DATABASE=$(PART_RESULTS)/6_final.odb ECO_SPEF=$(PART_COVER_SPEF) \
  ECO_SDC_FILE=$(PART_ROOT)/flow/abarb_part/func.sdc ECO_OUTPUT=$(PART_RESULTS)/6_1_fill.odb \
  ECO_LIB_FILES="$(PART_LIB_SS) $(PART_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PART_PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib" \
  DONT_USE_CELLS="$(PART_DONT_USE)" LAYER_PARASITICS_FILE=$(PART_KIT_DIR)/layer_rc.tcl ECO_REPORT_DIR=$(PART_REPORTS) \
  FILL_CELLS="$(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))"

$(eval $(call part_stamp,final,$(PART_STAMPS)/route.sum $(PART_ROOT)/flow/common/eco.tcl $(PART_ROOT)/scripts/m6_coupling.tcl,))

$(PART_WORK)/6_final.odb: $(PART_STAMPS)/final.sum $(PART_WORK)/5_route.odb
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-finish
	COUPLING_DATABASE=$(PART_RESULTS)/6_final.odb COUPLING_COVER=tracks COUPLING_RULES=$(PART_PLATFORM_DIR)/rcx_patterns.rules \
	  COUPLING_LAYER_RC=$(PART_KIT_DIR)/layer_rc.tcl COUPLING_SPEF=$(PART_COVER_SPEF) COUPLING_M5=$(PART_REPORTS)/6_m6_cover_m5.csv \
	  openroad -no_init -no_splash -threads $(PART_CORES) -exit $(PART_ROOT)/scripts/m6_coupling.tcl > $(PART_LOGS)/6_m6_cover.log 2>&1 \
	  || { tail -n 5 $(PART_LOGS)/6_m6_cover.log; exit 1; }
	$(PART_ECO_ENV) openroad -no_init -no_splash -threads $(PART_CORES) -exit $(PART_ROOT)/flow/common/eco.tcl > $(PART_LOGS)/6_eco.log 2>&1
	grep FLW-088 $(PART_LOGS)/6_eco.log
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-6_report
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-gds
	for suffix in gds v sdc spef; do cp $(PART_RESULTS)/6_final.$$suffix $(PART_WORK)/6_final.$$suffix; done
	cp $(PART_RESULTS)/6_final.odb $@

part-final: $(PART_WORK)/6_final.odb

.PHONY: part-cts part-grt part-route part-final
