BPA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BPA_FLOW := $(BPA_ROOT)/flow

# DESIGN
export DESIGN_NAME     = bpa
export DESIGN_NICKNAME = bpa
export PLATFORM        = asap7
export VERILOG_FILES  ?= $(addprefix $(BPA_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(BPA_ROOT)/design.json'))['files']))"))
export SDC_FILE        = $(BPA_FLOW)/bpa_func.sdc
export BPA_SDC         = $(SDC_FILE)# the tree stage sources it again, when SDC_FILE is no longer set

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LIBRARIES AND CORNERS
# RVT first: flops, clock buffers, hold buffers and ties come from it, which keeps
# the leakage of the clock network and the register bank low. ABC and repair pick
# LVT where the paths need it, and SLVT is barred from synthesis (flow.mk).
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC# synthesis maps against the slow corner
export CORNERS         = slow fast# both corners are repaired
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(BPA_FLOW)/layer_rc.tcl

# SYNTHESIS
export ADDER_MAP_FILE  =# the stock FAx1/HAxp5 map is slow on the squares and products
export SYNTH_ARGS      = -noabc# leave all gate mapping to the timing-driven ABC pass
export ABC_AREA        = 1# the platform's area script is the one that maps for delay here: -552 ps became -253 ps at synthesis
export SYNTH_HDL_FRONTEND = slang# packages and interfaces of the RTL need the full SystemVerilog reader
export SYNTH_MEMORY_MAX_BITS = 16384# the coefficient unit's 512 x 28 table is a constant ROM and maps to gates

# FLOORPLAN
export BPA_UTILIZATION = 0.54# standard cells plus macros over the core, on the frozen synthesis
export BPA_CORE_ROWS   = 548# 147.960 um, frozen outline (doc/plan.rst)
export BPA_CORE_SITES  = 5560# 300.240 um
export BPA_CORE_MARGIN = 2.16# eight rows, forty sites
export PRE_FLOORPLAN_TCL  = $(BPA_FLOW)/floorplan_setup.tcl
export FOOTPRINT_TCL      = $(BPA_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(BPA_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BPA_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X  = 2# SRAM keep-out, also read by the floorplan check
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(BPA_FLOW)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(BPA_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(BPA_FLOW)/detail_place_post.tcl

# REPAIR
export HOLD_SLACK_MARGIN  = 10# ps kept for the slack a parent sees below this block

# CLOCK TREE
# The tree stage skips its own repair. POST_CTS_TCL reads the SDC again with
# the tree's arrivals and then repairs both corners.
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(BPA_FLOW)/cts_pre.tcl
export POST_CTS_TCL       = $(BPA_FLOW)/cts_post.tcl

# ROUTING
export MAX_ROUTING_LAYER  = M7
export PRE_GLOBAL_ROUTE_TCL  = $(BPA_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(BPA_FLOW)/route_post.tcl
# The last passes of detailed routing are bounded, so that a run that does not
# converge still ends with a database; sign-off's drc lists what is left.
export DETAILED_ROUTE_END_ITERATION = 12
