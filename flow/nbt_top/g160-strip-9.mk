# Grade g160's strip-9: the grade's floorplan, trees, spares and settings (g160.mk), on the
# grade's coil groups, laid out from the grade's copy of release 1.8 (axi_release.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))g160.mk

RELEASE_SOURCE_RTL := $(abspath $(LEVEL_FLOW)/../../build/axi_release/g160/source/rtl)
RTL_FILES = $(patsubst $(abspath $(LEVEL_FLOW)/../../rtl)/%,$(RELEASE_SOURCE_RTL)/%,$(sort $(wildcard $(abspath $(LEVEL_FLOW)/../../rtl)/*.v)))
RTL_READY = $(abspath $(RELEASE_SOURCE_RTL)/../ready)

LAYOUT_SHARED_FILES += $(LEVEL_FLOW)/g160.mk $(wildcard $(LEVEL_FLOW)/g160/*.tcl)

# The sign-off command reads the routed top from its DEF, and its reader can split a net whose
# statements the router listed by layer, so the final DEF is written again with each net's
# statements in the order of its wiring (flow/def_wire_order.py).
export DEF_WIRE_ORDER = 1
