# Outline-4: outline-3 with spare cells (the flow reference, section Spare cells), on the same
# outline, pins and macro places, and an abstract that gives each input pin's gate area on
# every layer of the group's own wiring of that pin.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export PRE_RESIZE_TCL = $(LEVEL_FLOW)/outline-4/pre_resize.tcl
export SETUP_SLACK_MARGIN = 0.7

# 14 groups by logic, and those that the reach adds, at 307 um2 a group and 73 um2 of ties.
export SPARE_GROUPS = 14
export SPARE_REACH_UM = 300
LAYOUT_SHARED_FILES = $(SHARED_FLOW)/spare_cells.tcl

ABSTRACT_GATE_LAYERS = 1
