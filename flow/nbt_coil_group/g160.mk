# Grade g160: outline-4 at the grade's clocks (core_clk 6.25 ns), on the same outline, pins and
# macro places, with spare cells by the same rule (the run record of grade g160's timing).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SDC_NAME = nbt_coil_group_g160

# read data registers beside their RAM pins, and the RAM clocks ahead of them
export PRE_GLOBAL_PLACE_TCL = $(SHARED_FLOW)/ram_capture.tcl
export POST_CTS_TCL = $(LEVEL_FLOW)/g160/clock_tree.tcl

# Repair aims 0.5 ns past the clock. Outline-4 aimed 0.7 ns past 7.142 ns and ended 0.605 ns
# past it.
export PRE_RESIZE_TCL = $(LEVEL_FLOW)/g160/pre_resize.tcl
export SETUP_SLACK_MARGIN = 0.5

export SPARE_GROUPS = 14
export SPARE_REACH_UM = 300
LAYOUT_SHARED_FILES = $(SHARED_FLOW)/spare_cells.tcl $(SHARED_FLOW)/ram_capture.tcl $(SHARED_FLOW)/ram_clock.tcl

ABSTRACT_GATE_LAYERS = 1

# RTL of the grade's patched copy, made by grade.mk, whose coil group is that of rtl/
G160_SOURCE_RTL := $(abspath $(LEVEL_FLOW)/../../build/g160/source/rtl)
RTL_FILES = $(patsubst $(abspath $(LEVEL_FLOW)/../../rtl)/%,$(G160_SOURCE_RTL)/%,$(sort $(wildcard $(abspath $(LEVEL_FLOW)/../../rtl)/*.v)))
RTL_READY = $(abspath $(G160_SOURCE_RTL)/../ready)
