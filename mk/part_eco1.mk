# ECO 1 on the released partition database
#
# The patched RTL (make eco1-src) is synthesized with the partition's own
# settings, compared cone by cone with the released synthesis
# (scripts/eco_cones.py), and the difference goes into the released final
# database by flow/abarb_part/eco1.tcl. The flow's final report and GDS
# stages then run on the result in a work folder of their own.
ECO1_PART_WORK := $(abspath $(BUILD))/eco1/part
# Threads of the ECO stage, pinned so that it repeats exactly
ECO1_PART_THREADS := 8
ECO1_PART_RESULTS := $(ECO1_PART_WORK)/results/asap7/abarb_part/base
ECO1_PART_LOGS := $(ECO1_PART_WORK)/logs/asap7/abarb_part/base
ECO1_PART_REPORTS := $(ECO1_PART_WORK)/reports/asap7/abarb_part/base
ECO1_PART_ORFS := $(subst WORK_HOME=$(PART_WORK),WORK_HOME=$(ECO1_PART_WORK),$(PART_ORFS))
ECO1_PART_RTL = $(ECO1_SRC)/rtl/abarb_pkg.sv $(sort $(wildcard $(ECO1_SRC)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ECO1_SRC)/rtl/part/*.sv))

# Liberty for pin directions in the netlists' JSON
ECO1_LIBERTY := $(sort $(wildcard $(PART_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(PART_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PART_PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
ECO1_YOSYS_LIBS := $(foreach lib,$(ECO1_LIBERTY),read_liberty -lib $(lib);)

PART_LIB_FF := $(sort $(filter-out %FAKE.lib,$(foreach vt,$(PART_VT), \
  $(wildcard $(PART_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2[12]*.lib*))))

.PHONY: eco1-part-synth eco1-part-patch part-eco1

# Synthesis of the patched partition, the ECO's files.synth, again only
# when the patched RTL's content changes (the copy is made anew for a bench
# patch too)
$(ECO1_PART_WORK)/rtl.sum: $(ECO1_DIR)/src.done PART_FORCE
	@mkdir -p $(ECO1_PART_WORK)
	@tmp=$@.new.$$$$; { cd $(ECO1_SRC) && find rtl -type f | sort | xargs sha256sum; } > "$$tmp"; \
	if cmp -s "$$tmp" $@; then rm "$$tmp"; else mv "$$tmp" $@; echo "eco1-part-synth: patched RTL changed"; fi

$(ECO1_PART_WORK)/1_synth.v: $(ECO1_PART_WORK)/rtl.sum $(PART_STAMPS)/synth.sum
	@mkdir -p $(ECO1_PART_WORK)
	$(ECO1_PART_ORFS) DONT_USE_CELLS="$(PART_SYNTH_DONT_USE)" VERILOG_FILES="$(ECO1_PART_RTL)" clean_synth synth
	grep -E "Chip area|cells$$" $(ECO1_PART_REPORTS)/synth_stat.txt | tail -n 3
	cp $(ECO1_PART_RESULTS)/1_2_yosys.v $@

eco1-part-synth: $(ECO1_PART_WORK)/1_synth.v

# The patch: cones that differ from the released synthesis
$(ECO1_PART_WORK)/patch.json: $(ECO1_PART_WORK)/1_synth.v $(PART_WORK)/1_synth.v $(PART_WORK)/6_final.odb \
  $(PART_ROOT)/scripts/eco_cones.py $(PART_ROOT)/scripts/driven_nets.tcl
	NETS_DATABASE=$(PART_WORK)/6_final.odb NETS_OUTPUT=$(ECO1_PART_WORK)/released_nets.txt \
	  openroad -no_init -no_splash -exit $(PART_ROOT)/scripts/driven_nets.tcl > $(ECO1_PART_WORK)/released_nets.log 2>&1
	yosys -q -p "$(ECO1_YOSYS_LIBS) read_verilog $(PART_WORK)/1_synth.v; hierarchy -top abarb_part; write_json $(ECO1_PART_WORK)/released.json"
	yosys -q -p "$(ECO1_YOSYS_LIBS) read_verilog $(ECO1_PART_WORK)/1_synth.v; hierarchy -top abarb_part; write_json $(ECO1_PART_WORK)/patched.json"
	python3 $(PART_ROOT)/scripts/eco_cones.py $(ECO1_PART_WORK)/released.json $(ECO1_PART_WORK)/patched.json $@.new \
	  --available $(ECO1_PART_WORK)/released_nets.txt $(addprefix --liberty ,$(ECO1_LIBERTY))
	@# A patch of the same content keeps its date, so the ECO stage does not run again
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco1-part-patch: $(ECO1_PART_WORK)/patch.json

# The ECO stage on the released final database, then the flow's final
# report (extraction, netlist) and GDS on its result
ECO1_PART_ENV := ECO_DATABASE=$(PART_WORK)/6_final.odb ECO_PATCH=$(ECO1_PART_WORK)/patch.json ECO_PREFIX=eco1_ \
  ECO_SLOW_LIB_FILES="$(PART_LIB_SS) $(PART_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PART_PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib" \
  ECO_FAST_LIB_FILES="$(PART_LIB_FF) $(PART_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PART_PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib" \
  ECO_SDC_FILE=$(PART_ROOT)/flow/abarb_part/func.sdc DONT_USE_CELLS="$(PART_DONT_USE)" \
  LAYER_PARASITICS_FILE=$(PART_KIT_DIR)/layer_rc.tcl ECO_RCX_RULES=$(PART_PLATFORM_DIR)/rcx_patterns.rules \
  ECO_SCAN_CHAINS=$(PART_WORK)/scan_chains.json ECO_SCAN_CHAINS_OUT=$(ECO1_PART_WORK)/scan_chains.json \
  ECO_SPEF=$(PART_WORK)/6_final.spef ECO_FASTROUTE_TCL=$(PART_ROOT)/flow/abarb_part/fastroute.tcl \
  $(foreach layer,MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER,$(layer)=$(shell sed -n 's/^export $(layer) = //p' $(PART_CONFIG))) ECO_MAX_FANOUT=$(shell sed -n 's/^set_max_fanout \([0-9]*\) .*/\1/p' $(PART_ROOT)/flow/abarb_part/func.sdc) ECO_PREROUTE_SETUP_MARGIN_PS=90 ECO_PREROUTE_HOLD_MARGIN_PS=3 ECO_HOLD_MARGIN_PS=5 ECO_ROUNDS=4 ECO_NEW_CELL_PADDING=1 ECO_PLACE_DENSITY=0.70 ECO_REPORT_DIR=$(ECO1_PART_REPORTS) ECO_OUTPUT=$(ECO1_PART_RESULTS)/6_1_fill.odb

# The stage's first session makes the edits and places the new cells, its
# second repairs and routes from that database, and its third runs the
# rounds on the extraction from the routed one. The routed database is
# remade only when the patch, the released database or the stage's editing
# and routing part change: its stamp holds the stage's text up to the
# routed database's write.
ECO1_ROUTED := $(ECO1_PART_REPORTS)/eco1_routed.odb
ECO1_ROUTING_PART := $(ECO1_PART_WORK)/eco1_routing.sum
$(ECO1_ROUTING_PART): $(PART_ROOT)/flow/abarb_part/eco1.tcl PART_FORCE
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; { sed '/^write_state routed/q' $< | sha256sum; echo '$(ECO1_PART_ENV)'; } > "$$tmp"; \
	if cmp -s "$$tmp" $@; then rm "$$tmp"; else mv "$$tmp" $@; echo "part-eco1: the stage's routing part changed"; fi

$(ECO1_ROUTED): $(ECO1_PART_WORK)/patch.json $(PART_WORK)/6_final.odb $(ECO1_ROUTING_PART)
	@mkdir -p $(ECO1_PART_RESULTS) $(ECO1_PART_LOGS) $(ECO1_PART_REPORTS)
	$(ECO1_PART_ENV) ECO_STOP_AFTER_EDITS=1 openroad -no_init -no_splash -threads $(ECO1_PART_THREADS) -exit \
	  $(PART_ROOT)/flow/abarb_part/eco1.tcl > $(ECO1_PART_LOGS)/6_eco1_edit.log 2>&1 \
	  || { tail -n 20 $(ECO1_PART_LOGS)/6_eco1_edit.log; exit 1; }
	grep -E 'FLW-07(1[1-3]|2[0-9]|3[56])' $(ECO1_PART_LOGS)/6_eco1_edit.log
	$(ECO1_PART_ENV) ECO_RESUME=$(ECO1_PART_REPORTS)/eco1_edited.odb ECO_STOP_AFTER_ROUTING=1 \
	  openroad -no_init -no_splash -threads $(ECO1_PART_THREADS) -exit \
	  $(PART_ROOT)/flow/abarb_part/eco1.tcl > $(ECO1_PART_LOGS)/6_eco1_route.log 2>&1 \
	  || { tail -n 20 $(ECO1_PART_LOGS)/6_eco1_route.log; exit 1; }
	grep -E 'FLW-07(1[4-9]|2[0-9]|30)' $(ECO1_PART_LOGS)/6_eco1_route.log

# The rounds and the finish are remade when the stage's scripts change in
# content, not in date (a new checkout dates every file anew)
ECO1_ROUNDS_PART := $(ECO1_PART_WORK)/eco1_rounds.sum
$(ECO1_ROUNDS_PART): $(PART_ROOT)/flow/abarb_part/eco1.tcl $(PART_ROOT)/flow/abarb_part/eco1_finish.tcl PART_FORCE
	@mkdir -p $(@D)
	@tmp=$@.new.$$$$; { cat $(filter %.tcl,$^) | sha256sum; echo '$(ECO1_PART_ENV)'; } > "$$tmp"; \
	if cmp -s "$$tmp" $@; then rm "$$tmp"; else mv "$$tmp" $@; echo "part-eco1: the stage's rounds or finish changed"; fi

$(ECO1_PART_WORK)/6_final.odb: $(ECO1_ROUTED) $(ECO1_ROUNDS_PART)
	@mkdir -p $(ECO1_PART_RESULTS) $(ECO1_PART_LOGS) $(ECO1_PART_REPORTS)
	cp $(PART_RESULTS)/5_route.sdc $(ECO1_PART_RESULTS)/6_1_fill.sdc
	$(ECO1_PART_ENV) ECO_RESUME=$(ECO1_ROUTED) openroad -no_init -no_splash -threads $(ECO1_PART_THREADS) -exit \
	  $(PART_ROOT)/flow/abarb_part/eco1.tcl > $(ECO1_PART_LOGS)/6_eco1.log 2>&1 \
	  || { tail -n 20 $(ECO1_PART_LOGS)/6_eco1.log; exit 1; }
	grep -E 'FLW-07(1[1-9]|2[0-9]|3[0-9])' $(ECO1_PART_LOGS)/6_eco1.log
	$(ECO1_PART_ENV) ECO_FINISH_DATABASE=$$(cat $(ECO1_PART_REPORTS)/eco1_last_route.txt) \
	  openroad -no_init -no_splash -threads $(ECO1_PART_THREADS) -exit \
	  $(PART_ROOT)/flow/abarb_part/eco1_finish.tcl > $(ECO1_PART_LOGS)/6_eco1_finish.log 2>&1 \
	  || { tail -n 20 $(ECO1_PART_LOGS)/6_eco1_finish.log; exit 1; }
	grep -E 'FLW-07(39|4[01])' $(ECO1_PART_LOGS)/6_eco1_finish.log
	$(ECO1_PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-6_report
	$(ECO1_PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-gds
	@# The stage's database keeps the released constraints; the report step
	@# writes no 6_final.sdc, so the fill's copy stands as the final one
	cp $(ECO1_PART_RESULTS)/6_1_fill.sdc $(ECO1_PART_RESULTS)/6_final.sdc
	cp $(addprefix $(ECO1_PART_RESULTS)/6_final.,gds v sdc spef) $(ECO1_PART_WORK)/
	cp $(ECO1_PART_RESULTS)/6_final.odb $@

part-eco1: $(ECO1_PART_WORK)/6_final.odb
	@$(MAKE) --no-print-directory part-eco1-frozen

# The [frozen] exceptions of the partition's ECO configuration: the released
# cells that the stage swept and the new registers, the clock tree's new
# sinks. The committed table must be the one that the stage's lists give.
ECO1_FROZEN := $(PART_ROOT)/signoff/abarb_part_eco1.frozen.toml
.PHONY: part-eco1-frozen
part-eco1-frozen:
	python3 $(PART_ROOT)/scripts/frozen_except.py $(ECO1_PART_REPORTS)/eco1_removed.txt $(ECO1_PART_WORK)/patch.json \
	  $(ECO1_PART_WORK)/frozen.toml
	@if cmp -s $(ECO1_PART_WORK)/frozen.toml $(ECO1_FROZEN); then echo "part-eco1-frozen: $(ECO1_FROZEN) is current"; \
	else echo "FAIL part-eco1-frozen: $(ECO1_FROZEN) differs from the stage's lists; copy $(ECO1_PART_WORK)/frozen.toml over it"; \
	  diff $(ECO1_PART_WORK)/frozen.toml $(ECO1_FROZEN) | head -n 10; exit 1; fi

# The cone comparison on small cases: a restructured cone compares equal and
# a new register is found, a redriven select's new cone reads no released
# net that follows the select, a cone that differs only in a case that
# random values never set is found and no released net of that kind is
# reused, and a new port must stop it
ECO1_CASE_DIR := $(ECO1_PART_WORK)/cases
.PHONY: eco1-cones-cases
eco1-cones-cases:
	@mkdir -p $(ECO1_CASE_DIR)
	@for case in released port_added restructured; do \
	  yosys -q -p "$(ECO1_YOSYS_LIBS) read_verilog $(PART_ROOT)/tests/cases/eco_cones_$$case.v; hierarchy -top eco_case; write_json $(ECO1_CASE_DIR)/$$case.json" || exit 1; \
	done
	python3 $(PART_ROOT)/scripts/eco_cones.py $(ECO1_CASE_DIR)/released.json $(ECO1_CASE_DIR)/restructured.json \
	  $(ECO1_CASE_DIR)/restructured_patch.json $(addprefix --liberty ,$(ECO1_LIBERTY)) | tee $(ECO1_CASE_DIR)/restructured.log
	@grep -q "2 changed (0 on released registers), 1 registers added, 0 released nets redriven, 0 gates copied" $(ECO1_CASE_DIR)/restructured.log \
	  || { echo "eco1-cones-cases: the restructured cone was not read as unchanged"; exit 1; }
	@for case in select_released select_patched select_shared_released select_shared_patched; do \
	  yosys -q -p "$(ECO1_YOSYS_LIBS) read_verilog $(PART_ROOT)/tests/cases/eco_cones_$$case.v; hierarchy -top eco_case; write_json $(ECO1_CASE_DIR)/$$case.json" || exit 1; \
	done
	python3 $(PART_ROOT)/scripts/eco_cones.py $(ECO1_CASE_DIR)/select_released.json $(ECO1_CASE_DIR)/select_patched.json \
	  $(ECO1_CASE_DIR)/select_patch.json $(addprefix --liberty ,$(ECO1_LIBERTY)) | tee $(ECO1_CASE_DIR)/select.log
	@grep -q "0 changed (0 on released registers), 0 registers added, 1 released nets redriven, 2 gates copied" $(ECO1_CASE_DIR)/select.log \
	  || { echo "eco1-cones-cases: the changed select did not take a new driver"; exit 1; }
	python3 $(PART_ROOT)/scripts/eco_cones.py $(ECO1_CASE_DIR)/select_shared_released.json $(ECO1_CASE_DIR)/select_shared_patched.json \
	  $(ECO1_CASE_DIR)/select_shared_patch.json $(addprefix --liberty ,$(ECO1_LIBERTY)) | tee $(ECO1_CASE_DIR)/select_shared.log
	@grep -q "4 changed (4 on released registers), 0 registers added, 0 released nets redriven" $(ECO1_CASE_DIR)/select_shared.log \
	  || { echo "eco1-cones-cases: a select that another register reads took a new driver"; exit 1; }
	@for case in loop_released loop_patched; do \
	  yosys -q -p "$(ECO1_YOSYS_LIBS) read_verilog $(PART_ROOT)/tests/cases/eco_cones_$$case.v; hierarchy -top eco_case; write_json $(ECO1_CASE_DIR)/$$case.json" || exit 1; \
	done
	python3 $(PART_ROOT)/scripts/eco_cones.py $(ECO1_CASE_DIR)/loop_released.json $(ECO1_CASE_DIR)/loop_patched.json \
	  $(ECO1_CASE_DIR)/loop_patch.json $(addprefix --liberty ,$(ECO1_LIBERTY)) | tee $(ECO1_CASE_DIR)/loop.log
	@grep -q "1 released nets redriven, 2 gates copied" $(ECO1_CASE_DIR)/loop.log \
	  || { echo "eco1-cones-cases: the loop case did not copy both gates"; exit 1; }
	@if grep -q '"released_net"' $(ECO1_CASE_DIR)/loop_patch.json; then \
	  echo "eco1-cones-cases: the select's new driver reads a released net that follows the select (a loop)"; exit 1; fi
	@for case in rare_released rare_patched; do \
	  yosys -q -p "$(ECO1_YOSYS_LIBS) read_verilog $(PART_ROOT)/tests/cases/eco_cones_$$case.v; hierarchy -top eco_case; write_json $(ECO1_CASE_DIR)/$$case.json" || exit 1; \
	done
	python3 $(PART_ROOT)/scripts/eco_cones.py $(ECO1_CASE_DIR)/rare_released.json $(ECO1_CASE_DIR)/rare_patched.json \
	  $(ECO1_CASE_DIR)/rare_patch.json $(addprefix --liberty ,$(ECO1_LIBERTY)) | tee $(ECO1_CASE_DIR)/rare.log
	@grep -q "2 changed (2 on released registers)" $(ECO1_CASE_DIR)/rare.log \
	  || { echo "eco1-cones-cases: a register whose cone differs only where k is all ones was read as unchanged"; exit 1; }
	@if grep -q '"released_net"' $(ECO1_CASE_DIR)/rare_patch.json; then \
	  echo "eco1-cones-cases: the patch reuses a released net that differs from its copy where k is all ones"; exit 1; fi
	@if python3 $(PART_ROOT)/scripts/eco_cones.py $(ECO1_CASE_DIR)/released.json $(ECO1_CASE_DIR)/port_added.json \
	  $(ECO1_CASE_DIR)/port_added_patch.json $(addprefix --liberty ,$(ECO1_LIBERTY)) > $(ECO1_CASE_DIR)/port_added.log 2>&1; then \
	  echo "eco1-cones-cases: a new port passed"; exit 1; fi
	@grep "port c differs" $(ECO1_CASE_DIR)/port_added.log
	@echo "eco1-cones-cases: pass"
