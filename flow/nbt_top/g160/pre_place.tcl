# fixed before global placement: the broadcast and stream input registers as on strip-7, the
# stream output registers, the RAMs' read data registers and the residual route of groups 0 and 1
source $::env(LEVEL_FLOW)/broadcast.tcl
source $::env(LEVEL_FLOW)/g160/stream_output.tcl
source $::env(SHARED_FLOW)/ram_capture.tcl
source $::env(LEVEL_FLOW)/g160/residual_route.tcl
