// connect complete gold.update_complete
// connect accumulate gold.accumulate_valid
// connect coil gold.accumulate_coil
// connect mutant_complete gate.update_complete
// connect mutant_accumulate gate.accumulate_valid
// connect mutant_coil gate.accumulate_coil
// substitute used_complete gold.update_complete
// substitute mutant_used_complete gate.update_complete
module completion_apart (
    input  wire       complete,
    input  wire       accumulate,
    input  wire [1:0] coil,
    input  wire       mutant_complete,
    input  wire       mutant_accumulate,
    input  wire [1:0] mutant_coil,
    output wire       violated,
    output wire       used_complete,
    output wire       mutant_used_complete
);

    // the faulty limit sits on this path alone
    assign violated = complete && accumulate && coil == 2'd0
                   || mutant_complete && mutant_accumulate && mutant_coil == 2'd0;

    // Both designs complete through the cut path, which equals their own
    // completion wherever the lemma holds.
    assign used_complete = complete && !(accumulate && coil == 2'd0);
    assign mutant_used_complete = mutant_complete && !(mutant_accumulate && mutant_coil == 2'd0);

endmodule
