# Grade g160: strip-7 at the grade's clocks (core_clk 6.25 ns, axi_clk 12.5 ns) on the grade's
# coil groups, on the same outline, pins and macro places, with spare cells by the same rule
# (the run record of grade g160's timing).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

SDC_NAME = nbt_top_g160

# RTL of the grade's patched copy, made by grade.mk
G160_SOURCE_RTL := $(abspath $(LEVEL_FLOW)/../../build/g160/source/rtl)
RTL_FILES = $(patsubst $(abspath $(LEVEL_FLOW)/../../rtl)/%,$(G160_SOURCE_RTL)/%,$(sort $(wildcard $(abspath $(LEVEL_FLOW)/../../rtl)/*.v)))
RTL_READY = $(abspath $(G160_SOURCE_RTL)/../ready)

# coil groups of the grade
export BLOCK_LAYOUT = g160
STRIP_GROUP_VIEWS := $(abspath $(LEVEL_FLOW)/../../build/nbt_coil_group$(if $(BLOCK_LAYOUT),-$(BLOCK_LAYOUT)))
export ADDITIONAL_LEFS := $(subst $(COIL_GROUP_VIEWS)/,$(STRIP_GROUP_VIEWS)/,$(ADDITIONAL_LEFS))
export COIL_GROUP_VIEWS := $(STRIP_GROUP_VIEWS)

# half the strip's TopMetal1 strap pairs, for the horizontal tracks that their via stacks take
export PDN_TCL = $(LEVEL_FLOW)/g160/pdn.tcl

# fixed before global placement: strip-7's registers, the stream output registers and the read
# data registers
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_FLOW)/g160/pre_place.tcl

# strip-7's trees and spares, the reset tree rid of inverter pairs as well, and its hook after
# the tree with the RAM clocks moved ahead of their capture registers
export POST_CTS_TCL = $(LEVEL_FLOW)/g160/clock_tree.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_FLOW)/g160/global_route.tcl
export PRE_RESIZE_TCL = $(LEVEL_FLOW)/g160/pre_resize.tcl
LAYOUT_SHARED_FILES = $(SHARED_FLOW)/spare_cells.tcl $(SHARED_FLOW)/ram_capture.tcl $(SHARED_FLOW)/ram_clock.tcl \
	$(wildcard $(LEVEL_FLOW)/strip-7/*.tcl)

export SPARE_GROUPS = 24
export SPARE_REACH_UM = 400
