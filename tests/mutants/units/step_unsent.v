// connect send gate.u_frame_sequencer.word_send
// connect step gate.u_frame_sequencer.word_step
// substitute used_step gate.u_frame_sequencer.word_step
module step_unsent (
    input  wire       send,
    input  wire [3:0] step,
    input  wire [3:0] free_step,
    output wire [3:0] used_step
);

    assign used_step = send ? step : free_step;

endmodule
