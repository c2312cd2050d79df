# Strip-9: strip-7's floorplan, trees, spares and settings, on the coil groups of outline-4, laid
# out from the 140 MHz grade's copy of release 1.8 (axi_release.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))strip-7.mk

RELEASE_SOURCE_RTL := $(abspath $(LEVEL_FLOW)/../../build/axi_release/140/source/rtl)
RTL_FILES = $(patsubst $(abspath $(LEVEL_FLOW)/../../rtl)/%,$(RELEASE_SOURCE_RTL)/%,$(sort $(wildcard $(abspath $(LEVEL_FLOW)/../../rtl)/*.v)))
RTL_READY = $(abspath $(RELEASE_SOURCE_RTL)/../ready)

LAYOUT_SHARED_FILES += $(LEVEL_FLOW)/strip-7.mk $(wildcard $(LEVEL_FLOW)/strip-7/*.tcl)
