// connect issue_valid gold.issue_valid
// connect slot_valid gold.u_sequencer.slot_valid
// connect update_start gold.update_start
// connect update_busy gold.update_busy
// connect sweep_done gold.sweep_done
// connect engine_phase gold.engine_phase
// connect demod_select gold.demod_select
// connect accumulate_select gold.accumulate_select
module update_clock (
    input  wire       issue_valid,
    input  wire [8:1] slot_valid,
    input  wire       update_start,
    input  wire       update_busy,
    input  wire       sweep_done,
    input  wire       engine_phase,
    input  wire       demod_select,
    input  wire       accumulate_select,
    output wire       violated
);

    // The update clock runs for every slot in flight, and never in the
    // sweep. The multiplexer selects are copies of the engine phase.
    assign violated = (issue_valid || slot_valid != 8'd0) && !(update_start || update_busy)
                   || !sweep_done && update_busy
                   || demod_select != engine_phase || accumulate_select != engine_phase;

endmodule
