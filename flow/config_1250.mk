# moresca_dpd 1.25 GHz speed grade on ASAP7, OpenROAD-flow-scripts design configuration
# The grade is release 1.0's configuration (flow/config.mk) with the changes below: revision 0x02 sources, an
# 800 ps core clock, thresholds, spare cells. Outline, pins, macros, grid and routing are release 1.0's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Sources
# The grade implements register revision 0x02, release 1.1's function. It is built from the patched copy of the
# sources that make clip-sources lays out (build/clip/src), the same copy that release 1.1 is built from.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/clip/src/rtl/*.sv))
export MORESCA_RTL_DIR = build/clip/src/rtl

# Clock
# flow/moresca_dpd.sdc takes the grade's period and port budgets from MORESCA_GRADE.
export MORESCA_GRADE = 1250
export ABC_CLOCK_PERIOD_IN_PS = 800

# Thresholds
# Release 1.0's logic was three quarters RVT. The grade maps its logic to LVT in synthesis, and the flow's repairs
# may take SLVT where LVT cannot close; RVT logic is barred. The Makefile passes these on make's command line,
# since the platform overwrites DONT_USE_CELLS.
export MORESCA_DONT_USE_SYNTH = *_ASAP7_75t_R *_ASAP7_75t_SL
export MORESCA_DONT_USE = *_ASAP7_75t_R

# Spare cells
# flow/spares.tcl puts groups of spare cells on a grid after global placement, for later metal-only changes.
export MORESCA_SPARES = 1
