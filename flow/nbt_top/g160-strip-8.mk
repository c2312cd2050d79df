# Grade g160's strip-8: the grade's floorplan, trees, spares and settings (g160.mk), on the
# grade's coil groups, laid out from the grade's mended copy (mend.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))g160.mk

MEND_SOURCE_RTL := $(abspath $(LEVEL_FLOW)/../../build/mend/g160/source/rtl)
RTL_FILES = $(patsubst $(abspath $(LEVEL_FLOW)/../../rtl)/%,$(MEND_SOURCE_RTL)/%,$(sort $(wildcard $(abspath $(LEVEL_FLOW)/../../rtl)/*.v)))
RTL_READY = $(abspath $(MEND_SOURCE_RTL)/../ready)

LAYOUT_SHARED_FILES += $(LEVEL_FLOW)/g160.mk $(wildcard $(LEVEL_FLOW)/g160/*.tcl)

# The sign-off command reads the routed top from its DEF. Its reader split one spare tie net of
# this layout, whose statements the router had listed by layer, so the final DEF is written again
# with each net's statements in the order of its wiring (flow/def_wire_order.py).
export DEF_WIRE_ORDER = 1
