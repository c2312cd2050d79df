# Strip-7: strip-6 with the core reset and scan_en trees built within the fanout rule of the
# repair after placement (flow/nbt_top/strip-7/tree_clusters.tcl), so that it splits none of
# their nets.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# RTL of ECO 1's patched copy, made by eco.mk
ECO_SOURCE_RTL := $(abspath $(LEVEL_FLOW)/../../build/nbt_top_eco1/source/rtl)
RTL_FILES = $(patsubst $(abspath $(LEVEL_FLOW)/../../rtl)/%,$(ECO_SOURCE_RTL)/%,$(sort $(wildcard $(abspath $(LEVEL_FLOW)/../../rtl)/*.v)))
RTL_READY = $(abspath $(ECO_SOURCE_RTL)/../ready)

# coil groups of layout outline-3
export BLOCK_LAYOUT = outline-3
STRIP_GROUP_VIEWS := $(abspath $(LEVEL_FLOW)/../../build/nbt_coil_group$(if $(BLOCK_LAYOUT),-$(BLOCK_LAYOUT)))
export ADDITIONAL_LEFS := $(subst $(COIL_GROUP_VIEWS)/,$(STRIP_GROUP_VIEWS)/,$(ADDITIONAL_LEFS))
export COIL_GROUP_VIEWS := $(STRIP_GROUP_VIEWS)

# scan chains ordered along the clock tree's leaves, then the level's own tree hook
export POST_CTS_TCL = $(LEVEL_FLOW)/strip-7/clock_tree.tcl
export PRE_RESIZE_TCL = $(LEVEL_FLOW)/strip-7/pre_resize.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_FLOW)/strip-7/global_route.tcl
