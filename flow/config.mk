# CALTRG on IHP SG13G2, design configuration for OpenROAD-flow-scripts

CALTRG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CALTRG_FLOW := $(CALTRG_ROOT)/flow

export DESIGN_NAME = caltrg
export DESIGN_NICKNAME = caltrg
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(CALTRG_ROOT)/build/flow
export NUM_CORES ?= 4

# Sources
export VERILOG_FILES ?= $(addprefix $(CALTRG_ROOT)/,$(shell python3 -c \
  "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  $(CALTRG_ROOT)/design.json))
export SDC_FILE ?= $(CALTRG_ROOT)/constraints/caltrg_func.sdc

# SRAM views, from the PDK
PDK_ROOT ?= /opt/pdk
SRAM_NAME = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_SCRIPT = $(CALTRG_FLOW)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272.7
export CALTRG_KEEP_MODULES = caltrg_input caltrg_lane caltrg_regfile caltrg_layer_sum \
  caltrg_moment caltrg_fit caltrg_trigger caltrg_readout caltrg_axil
export CALTRG_GATE_MIN_FLOPS = 4

# The lanes' registers keep their enables as multiplexers. Under sustained
# load each lane's enables are high whenever the lane gate is open, so gates
# of their own saved nothing there and only added clock pins that run in
# idle. A lone event clocks them for about 12 edges more.
export CALTRG_UNGATED_MODULES = caltrg_lane

# Floorplan, fixed from the first synthesis (flow/outline.py)
export DIE_AREA = 0 0 1567.20 990.36
export CORE_AREA = 10.08 11.34 1557.12 979.02
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(CALTRG_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(CALTRG_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CALTRG_FLOW)/floorplan_netlist.tcl
export MACRO_PLACEMENT_TCL = $(CALTRG_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(CALTRG_FLOW)/fence.tcl
export TAPCELL_TCL = $(CALTRG_FLOW)/rows.tcl
export PDN_TCL = $(CALTRG_FLOW)/pdn.tcl
export CALTRG_FENCE_DENSITY = 0.55
export CALTRG_FENCE_MAX_SHARE = 0.14

# Placement
export PRE_IO_PLACEMENT_TCL = $(CALTRG_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CALTRG_FLOW)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(CALTRG_FLOW)/scan_enable_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(CALTRG_FLOW)/place_post.tcl
export POST_RESIZE_TCL = $(CALTRG_FLOW)/group_buffers.tcl
export CALTRG_SCAN_CHAINS = 8

# Spare cells, placed after global placement (spares.tcl). Groups stand on a
# diamond lattice of 110 um by 95 um, and more are added until every logic
# cell lies within 94 um of a group, which leaves 6 um of the 100 um target
# for legalization. The fence gets a grid of its own.
export CALTRG_SPARE_PITCH = 110 95
export CALTRG_SPARE_REACH = 94
export CALTRG_SPARE_LIMIT = 100
export CALTRG_ASYNC_PORTS = rst_ni axi_rst_ni
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree, in a file of its own so that a change there reruns the flow
# from the tree on
include $(CALTRG_FLOW)/clock_tree.mk

# Global route
# Repair on the global routes runs in route_repair.tcl, in place of the stock
# step, so that it reports before and after each repair. Repair aims 20% inside
# the slew and capacitance limits, because the detailed routes of the first
# full pass ran up to 17% longer than their estimates (74.6 fF on an SRAM
# output against a limit of 64).
export SKIP_INCREMENTAL_REPAIR = 1
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(CALTRG_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(CALTRG_FLOW)/route_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
export CALTRG_ANTENNA_MARGIN = 30
# Setup target of +0.40 ns at the slow corner, with 0.05 ns of margin
export CALTRG_SETUP_MARGIN = 0.45

# Detailed route and fill
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Plain fill only, because the kit's decap cells break Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
