# abarb_part on ASAP7, read by the flow's Makefile through mk/flow_part.mk
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
PART_DIR := $(PROJECT_ROOT)/flow/abarb_part
KIT_DIR ?= $(PROJECT_ROOT)/build/kit
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = abarb_part
export DESIGN_NICKNAME = abarb_part

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/abarb_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv))
export SDC_FILE = $(PART_DIR)/func.sdc

# Macros
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_64x64.lef \
                         $(ASAP7_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
# The register file ships no layout, so its GDS cell is left empty
export GDS_ALLOW_EMPTY = fake.*

# Vt
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is barred
# in synthesis (mk/flow_part.mk) and later taken only by timing repair.
export ASAP7_USE_VT = LVT SLVT

# Corners
# Synthesis maps at the slow corner. Later stages repair at slow and fast,
# with the macros' typical view in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) and the yosys ABC pass give slow adders
# at SS, so both are off and the flow's ABC script maps for delay.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 0

# Estimates
export LAYER_PARASITICS_FILE = $(KIT_DIR)/layer_rc.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(PART_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(PART_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PART_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PART_DIR)/macros.tcl
export TAPCELL_TCL = $(PART_DIR)/tapcell.tcl
export PDN_TCL = $(PART_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 2 2

# Scan
# Flops that stay out of the chains, by instance pattern, each with its
# reason. None: the synchronizers are scan flops too, and the clock gates'
# latches are inside the kit's ICG.
export PART_NON_SCAN =
# Chains are stitched by placement after global placement: four on core_clk
# and one on ring_clk, none ending on a synchronizer's first stage.
export SCAN_CHAINS = core_clk 4 ring_clk 1
export SCAN_FIRST_STAGES = *sync.stage_1*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export PART_UTILIZATION = 54
export PART_ASPECT = 1.8

# Routing layers
# The partition routes and powers M1 to M5. M6 and above belong to the top.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(PART_DIR)/global_place.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(PART_DIR)/place_repair.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Routing
export FASTROUTE_TCL = $(PART_DIR)/fastroute.tcl
export SKIP_REPORT_METRICS = 1

# Power straps on M5, shared by pdn.tcl and pins.tcl
export PART_STRAP_WIDTH = 0.12
export PART_STRAP_SPACING = 0.072
export PART_STRAP_PITCH = 5.4
export PART_STRAP_OFFSET = 0.3
