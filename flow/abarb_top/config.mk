# abarb_top on ASAP7, with abarb_part hardened
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/abarb_top
PART_VIEWS ?= $(PROJECT_ROOT)/build/part_views
KIT_DIR ?= $(PROJECT_ROOT)/build/kit

export DESIGN_NAME = abarb_top
export DESIGN_NICKNAME = abarb_top
export PLATFORM = asap7
export ASAP7_USE_VT = LVT SLVT
export LAYER_PARASITICS_FILE = $(KIT_DIR)/layer_rc.tcl

# Synthesis
# The partition is a black box: slang elaborates it for its ports, and the
# netlist keeps one instance of its abstract per copy. Its memories' Liberty
# is read only so that slang knows the macros inside it.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/abarb_pkg.sv \
                       $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv) \
                       $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SYNTH_BLACKBOXES = abarb_part
# The merge chain's stages keep their hierarchy through the flat synthesis,
# so ABC cannot rebalance the chain into a tree that runs every buffer's term
# along the spine. The keep_hierarchy attribute comes from their RTL, because
# slang names each instance's module apart and SYNTH_KEEP_MODULES takes
# exact names. The canonicalize hook drops the partition's parameters and
# keeps the reset synchronizers' copies for each partition apart.
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_blackbox.tcl
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SDC_FILE = $(TOP_FLOW)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 0

# Partition abstract
# Its Liberty stays out of synthesis, where the RTL's port list serves, and
# is read by OpenROAD at both corners.
export ADDITIONAL_LEFS = $(PART_VIEWS)/abarb_part.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/abarb_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/abarb_part_fast.lib

# Floorplan
# Two rows of partitions with the spine between them and plain channels
# around them. The die is sized from the partition's abstract, rounded up to
# whole rows and sites, and the floorplan script shares out what is left.
export PART_COLUMNS = 3
export PART_CHANNEL = 10
# The spine started at 60 um. Its first global route (runs/top_place_2.rst)
# overflowed about 16,000 on the horizontal layers, at about 35 tracks per
# micron, so it is 75 um, for at most 85% use on the worst cut.
export SPINE_HEIGHT = 75
CORE_INSET = 1.08
PART_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PART_VIEWS)/abarb_part.lef 2>/dev/null)
DIE_SIZE := $(shell echo $(PART_SIZE) | awk '{ \
  width = $(PART_COLUMNS) * $$1 + ($(PART_COLUMNS) + 1) * $(PART_CHANNEL); \
  height = 2 * $$2 + $(SPINE_HEIGHT) + 2 * $(PART_CHANNEL); \
  printf "%.3f %.3f", int(width / 0.216 + 0.999) * 0.216, int(height / 0.54 + 0.999) * 0.54 }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) $(shell echo $(DIE_SIZE) | awk '{ printf "%.3f %.3f", $$1 - $(CORE_INSET), $$2 - $(CORE_INSET) }')
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Routing layers
# M6 and M7 cross the partitions, M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The densest regions (line inputs, capture banks) are filled to about 52%,
# so the target density lies above that.
export PLACE_DENSITY = 0.60
# Timing-driven placement diverged (GPL-0307) after its first virtual repair
# while the rows were in the spine alone, and has not been run since the edge
# channels got theirs. The regions hold both ends of the long spine paths, so
# placement runs on wire length and the resizer repairs after it.
export GPL_TIMING_DRIVEN = 0
# Routability-driven placement diverged (GPL-0307) with the spine's regions,
# at 8% utilization outside them.
export GPL_ROUTABILITY_DRIVEN = 0

# Scan
# Eight core_clk chains and one ring_clk chain, stitched by placement after
# global placement through the top's flops and the partitions' own chains,
# whose order comes from the partition's chain report.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export SCAN_CHAINS = core_clk 8 ring_clk 1
export SCAN_FIRST_STAGES = *sync.stage_1*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_BLOCK_CHAINS = abarb_part $(PART_VIEWS)/scan_chains.json

# The detailed placement optimizer moves cells out of their regions
# (DPL-0008), so only the legalizer runs.
export ENABLE_DPO = 0

# Clock tree
# cts.tcl builds core_clk's trunk before the stock step and adds the nets
# below it (register branches, clock gates' outputs, ring_clk) to CTS_ARGS,
# so the tree builder buffers only those. After the step it balances the
# top's registers against the partitions' insertion delay, which their views
# give as clock tree paths, and then runs the repair script. Timing repair
# waits for the tree, so that the port budgets count from its mean arrival.
# The tree's nets get no non-default rule: in the crowded spine the global
# router took them off one at a time, restarting its passes each time.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export CTS_REPAIR_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Design-rule repair
# Each repair (after placement, after the tree and after global routing)
# buffers wires longer than MAX_WIRE_LENGTH, which mk/flow_top.mk derives
# (flow/abarb_top/wire_length.tcl), besides the kit's stepped margins.
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/repair_design.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/repair_design.tcl
# and once more on the stage's final routes (flow/common/grt_repair.tcl)
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/grt_repair.tcl

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export SKIP_REPORT_METRICS = 1
