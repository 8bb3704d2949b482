# Place and route settings of the tile register cache, by stage

TRC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TRC_BUILD ?= $(TRC_ROOT)/build

export DESIGN_NAME = trc
export DESIGN_NICKNAME = trc
export PLATFORM = asap7

# trimmed technology, made by flow/tech/derive_platform.py
export PLATFORM_DIR = $(TRC_BUILD)/platform/asap7

# hooks find each other and the constraints here
export TRC_SCRIPTS = $(TRC_ROOT)/flow/scripts
export TRC_SDC = $(TRC_ROOT)/flow/constraints/trc_func.sdc

# synthesis
export SYNTH_NETLIST_FILES = $(TRC_BUILD)/synth/trc.v
export SDC_FILE = $(TRC_SDC)

# libraries
# LVT is the base library and SLVT serves the critical paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
TRC_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28
TRC_MACRO_LIBS = $(foreach macro,$(TRC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(TRC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(TRC_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TRC_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TRC_MACRO_LIBS)

# floorplan
# The outline comes from the synthesized area in floorplan.tcl.
export TRC_UTILIZATION = 60
export TRC_WIDTH_OVER_HEIGHT = 1.5
export TRC_CORE_MARGIN = 2.16
export TRC_DIE_AREA_MAX = 76300
export PRE_FLOORPLAN_TCL = $(TRC_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(TRC_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(TRC_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TRC_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TRC_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TRC_SCRIPTS)/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TRC_SCRIPTS)/first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TRC_SCRIPTS)/post_place.tcl

# clock tree
# The tree is built on the registers alone and the SRAM clock pins join its
# leaves, so repair waits for the constraints with the built tree.
export LAYER_PARASITICS_FILE = $(TRC_SCRIPTS)/layer_rc.tcl
export PRE_CTS_TCL = $(TRC_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(TRC_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TRC_SRAM_CLOCK_LEAD = 40
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(TRC_SCRIPTS)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# finishing
# the final report's extraction with the cut resistances of every other one
export PRE_FINAL_REPORT_TCL = $(TRC_SCRIPTS)/cut_resistance.tcl
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0
