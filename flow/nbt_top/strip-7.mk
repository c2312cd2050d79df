# Strip-7: strip-6 with spare cells (the flow reference, section Spare cells) and with the core
# reset and scan_en trees built within the fanout rule of the repair after placement
# (flow/nbt_top/strip-7/tree_clusters.tcl), on the coil groups of outline-4, whose abstract gives
# the gate area of each input on every layer of its wiring, so the top needs no gate-area step
# of its own.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# RTL of ECO 1's patched copy, made by eco.mk
ECO_SOURCE_RTL := $(abspath $(LEVEL_FLOW)/../../build/nbt_top_eco1/source/rtl)
RTL_FILES = $(patsubst $(abspath $(LEVEL_FLOW)/../../rtl)/%,$(ECO_SOURCE_RTL)/%,$(sort $(wildcard $(abspath $(LEVEL_FLOW)/../../rtl)/*.v)))
RTL_READY = $(abspath $(ECO_SOURCE_RTL)/../ready)

# coil groups of layout outline-4
export BLOCK_LAYOUT = outline-4
STRIP_GROUP_VIEWS := $(abspath $(LEVEL_FLOW)/../../build/nbt_coil_group$(if $(BLOCK_LAYOUT),-$(BLOCK_LAYOUT)))
export ADDITIONAL_LEFS := $(subst $(COIL_GROUP_VIEWS)/,$(STRIP_GROUP_VIEWS)/,$(ADDITIONAL_LEFS))
export COIL_GROUP_VIEWS := $(STRIP_GROUP_VIEWS)

# scan chains ordered along the clock tree's leaves, then the level's own tree hook; the spares
# after the tie sharing
export POST_CTS_TCL = $(LEVEL_FLOW)/strip-7/clock_tree.tcl
export PRE_RESIZE_TCL = $(LEVEL_FLOW)/strip-7/pre_resize.tcl
LAYOUT_SHARED_FILES = $(SHARED_FLOW)/spare_cells.tcl

# 24 groups by logic, and those that the reach adds, at 307 um2 a group and 73 um2 of ties. The
# strip is 4 mm long, so the reach is 400 um, which a wire covers in about 0.16 ns.
export SPARE_GROUPS = 24
export SPARE_REACH_UM = 400
