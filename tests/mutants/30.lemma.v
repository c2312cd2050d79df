// connect golden_step gold.u_frame_sequencer.update_step
// connect mutant_step gate.u_frame_sequencer.update_step
// connect running gold.u_frame_sequencer.issue_running
// connect broadcast gold.u_frame_sequencer.broadcast_active
// substitute mutant_used gate.u_frame_sequencer.update_step
module lemma (
    input  wire [63:0] golden_step,
    input  wire [63:0] mutant_step,
    input  wire        running,
    input  wire        broadcast,
    output wire        violated,
    output wire [63:0] mutant_used
);

    // the copies part only in reset, and both reload at the first edge after it
    assign violated = golden_step != mutant_step && (running || broadcast);

    // equal to mutant_step wherever the lemma holds
    assign mutant_used = running || broadcast ? golden_step : mutant_step;

endmodule
