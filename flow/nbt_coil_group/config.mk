export DESIGN_NAME = nbt_coil_group
export PLATFORM = ihp-sg13g2
export LEVEL_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export SHARED_FLOW := $(abspath $(LEVEL_FLOW)/..)
export BLOCK_LEVELS =

# synthesis
export SYNTH_BLACKBOXES =
export SYNTH_RESET_INPUTS = rst_n
export CLOCK_PORTS = core_clk

# corners
export CORNERS = slow fast

# reports of our own replace the flow's metrics
export SKIP_REPORT_METRICS = 1

# floorplan, derived in the flow reference (Coil group floorplan)
export DIE_AREA = 0 0 960.48 1415.40
export CORE_AREA = 10.08 11.34 950.40 1404.06
export IO_CONSTRAINTS = $(LEVEL_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_ROWS_HALO_X = 20
export MACRO_ROWS_HALO_Y = 20
export PDN_TCL = $(LEVEL_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SHARED_FLOW)/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = core_clk:2
export SCAN_FIRST_CHAIN = 0
export PRE_RESIZE_TCL = $(LEVEL_FLOW)/reset_tree.tcl
# Repair keeps slews under 40% of the library's 2.5 ns limit. At the full limit a size 1 gate
# was left driving 536 um of the residual path along the south edge at 2 ns of slew, where the
# coupling of the crowded Metal5 tracks cut the block's setup slack from 0.63 ns at global route
# to 0.34 ns after extraction.
export SLEW_MARGIN = 60

include $(LEVEL_FLOW)/route.mk
