# moresca_dpd on ASAP7, OpenROAD-flow-scripts design configuration
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = moresca_dpd
export DESIGN_NICKNAME = moresca_dpd
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export MORESCA_SDC = $(FLOW_DIR)/moresca_dpd.sdc
export SDC_FILE = $(MORESCA_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 889

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The platform's default corner is the fast one. Synthesis maps at the slow corner, and every later stage loads both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The first threshold named gives the flops and clock buffers. The stock adder map and ABC's own pass inside
# synth give multipliers too slow for 889 ps at the slow corner, so both are off.
TAPS ?= 2
export VERILOG_TOP_PARAMS = TAPS $(TAPS)
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The outline is 1.3 times as tall as wide and holds the frozen RTL's synthesis at 54% utilization. The core
# keeps 0.54 um from the outline, because rails on the outline itself lose their vias.
export DIE_AREA = 0 0 121.554 157.95
export CORE_AREA = 0.54 0.54 121.014 157.41
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Placement
# The placer's routability mode inflated the cells by two thirds and took 27 minutes, while a global route of
# that placement used 24% of M2 to M7 with no overflow, so it is off.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
# The third pass left 19 pins 2 to 37 ps (up to 11%) over the 320 ps slew limit at SS once extracted: two long
# NAND2x1 nets and scan enable branches, all below the limit on the estimates. Slew is repaired to 20% inside
# the limit at the resize stage and again on the global route's parasitics.
export SLEW_MARGIN = 20

# Clock tree
# Port budgets count from the mean clock arrival, so the SDC is read again once the tree exists and timing is
# repaired after that in the hook. The SRAM clock pins sit out the tree build and join the register tree.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# The first pass met setup by 0.5 ps at the tree and missed it by 20.5 ps once extracted, on a 44-load select
# whose routed wire the estimate undercounts. Every timing repair from the tree on aims 20 ps past zero.
export SETUP_SLACK_MARGIN = 20
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/set_rc.tcl
# ASAP7 has no antenna rules and no diode cell, so antenna repair only reroutes for nothing.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The first pass left 2 markers from the 9th iteration to the 64th. What the router cannot clear by the
# 20th goes to the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 20

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/set_rc.tcl
export SKIP_REPORT_METRICS = 1
