export DESIGN_NAME = nbt_top
export PLATFORM = ihp-sg13g2
export LEVEL_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export SHARED_FLOW := $(abspath $(LEVEL_FLOW)/..)
export BLOCK_LEVELS = nbt_coil_group

# hardened coil groups, by the views of their routed layout
export COIL_GROUP_VIEWS := $(abspath $(LEVEL_FLOW)/../../build/nbt_coil_group)
export ADDITIONAL_LEFS += $(COIL_GROUP_VIEWS)/nbt_coil_group.lef
export ADDITIONAL_GDS = $(COIL_GROUP_VIEWS)/orfs/results/ihp-sg13g2/nbt_coil_group/base/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(COIL_GROUP_VIEWS)/nbt_coil_group_slow.lib
export ADDITIONAL_TYP_LIBS = $(COIL_GROUP_VIEWS)/nbt_coil_group_typ.lib
export ADDITIONAL_FAST_LIBS = $(COIL_GROUP_VIEWS)/nbt_coil_group_fast.lib

# synthesis
export SYNTH_BLACKBOXES = nbt_coil_group
export SYNTH_RESET_INPUTS = core_rst_n axi_rst_n
export CLOCK_PORTS = core_clk axi_clk

# corners and the top's own layer RC
export CORNERS = slow fast
export SET_RC_TCL = $(PLATFORM_DIR)/setRC_top.tcl

# reports of our own replace the flow's metrics
export SKIP_REPORT_METRICS = 1

# floorplan, derived in the flow reference (Top floorplan)
export DIE_AREA = 0 0 4001.76 2000.88
export CORE_AREA = 10.08 11.34 3991.68 1988.28
export IO_CONSTRAINTS = $(LEVEL_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 20 20
# No rows within 60 um above the RAMs and below the coil groups: the RAM pins escape upwards
# there, and the groups' 480 pins on each south edge turn into the strip's horizontal buses.
# With 20 um, global routing overflowed along both edges.
export MACRO_ROWS_HALO_X = 20
export MACRO_ROWS_HALO_Y = 60
export PDN_TCL = $(LEVEL_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SHARED_FLOW)/scan_swap.tcl

# placement
# At 0.65 the middle of the strip filled to 70 to 94% once the repairs after placement had
# added their buffers, while its two ends stayed empty, and global routing overflowed there.
# At 0.50 the wires grew longer and the overflow came back.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_FLOW)/reset_sync.tcl
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_FLOW)/broadcast.tcl
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = axi_clk:1 core_clk:4
export SCAN_FIRST_CHAIN = 8
export PRE_RESIZE_TCL = $(LEVEL_FLOW)/pre_resize.tcl
# Repair keeps slews under 30% of the library's 2.5 ns limit. The strip's buses run up to 2 mm
# to the coil groups, and at the full limit repair drove them with sg13g2_inv_1 at 1.4 ns of
# slew, which sign-off's slow-corner wires then made 0.6 ns slower than the flow's estimate.
# Placement repairs to 24%, so that the longer global routes still meet the 30% at which the
# global-route repair works (flow/nbt_top/global_route.tcl): with one margin for both, that
# repair found about 2,300 nets over and added 1,000 buffers, whose incremental routes left
# most of the overflow.
export SLEW_MARGIN = 76
# Setup repair would take out port buffers on short input paths, and sign-off wants a buffer
# at every port that switches. The stages after placement read this too, and it stands here
# so that a change reruns them.
export SKIP_BUFFER_REMOVAL = 1

include $(LEVEL_FLOW)/route.mk
