# fixed before global placement: the broadcast and stream input registers as on strip-7, the
# stream output registers and the RAMs' read data registers; timing-driven placement buffers
# nets too, so it takes the repair cells of the later stages
source $::env(LEVEL_FLOW)/broadcast.tcl
source $::env(LEVEL_FLOW)/g160/repair_cells.tcl
source $::env(LEVEL_FLOW)/g160/stream_output.tcl
source $::env(SHARED_FLOW)/ram_capture.tcl
