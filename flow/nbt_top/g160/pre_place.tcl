# fixed before global placement: the broadcast and stream input registers as on strip-7, the
# stream output registers and the RAMs' read data registers
source $::env(LEVEL_FLOW)/broadcast.tcl
source $::env(LEVEL_FLOW)/g160/stream_output.tcl
source $::env(SHARED_FLOW)/ram_capture.tcl
