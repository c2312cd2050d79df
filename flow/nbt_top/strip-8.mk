# Strip-8: strip-7's floorplan, trees, spares and settings, on the coil groups of outline-4, laid
# out from the 140 MHz grade's mended copy (mend.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))strip-7.mk

MEND_SOURCE_RTL := $(abspath $(LEVEL_FLOW)/../../build/mend/140/source/rtl)
RTL_FILES = $(patsubst $(abspath $(LEVEL_FLOW)/../../rtl)/%,$(MEND_SOURCE_RTL)/%,$(sort $(wildcard $(abspath $(LEVEL_FLOW)/../../rtl)/*.v)))
RTL_READY = $(abspath $(MEND_SOURCE_RTL)/../ready)

LAYOUT_SHARED_FILES += $(LEVEL_FLOW)/strip-7.mk $(wildcard $(LEVEL_FLOW)/strip-7/*.tcl)
