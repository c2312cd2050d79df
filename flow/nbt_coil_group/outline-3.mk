# Outline-3: outline-2 with the placement's fan-out repair kept to sg13g2_buf_2 and up, and the
# repair after the tree and at global route working to the tree's stage margin (the technology
# reference, section Stage margins). Run record runs/coil_group_fanout.rst.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export PRE_RESIZE_TCL = $(LEVEL_FLOW)/outline-3/pre_resize.tcl

# The hooks price the clock nets from a SPEF of their own, and with part of the parasitics read
# from a file the repair after the tree and at global route stops once setup meets its margin,
# without the pass that sized outline-1's paths to +0.62 ns. At the tree's stage margin it
# works on the paths that this pass reached.
export SETUP_SLACK_MARGIN = 0.7
