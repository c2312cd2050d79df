// connect complete gold.u_coil_group_1.update_complete
// connect accumulate gold.u_coil_group_1.accumulate_valid
// connect coil gold.u_coil_group_1.accumulate_coil
// connect mutant_complete gate.u_coil_group_1.update_complete
// connect mutant_accumulate gate.u_coil_group_1.accumulate_valid
// connect mutant_coil gate.u_coil_group_1.accumulate_coil
// substitute used_complete gate.u_coil_group_1.update_complete
module lemma (
    input  wire       complete,
    input  wire       accumulate,
    input  wire [1:0] coil,
    input  wire       mutant_complete,
    input  wire       mutant_accumulate,
    input  wire [1:0] mutant_coil,
    output wire       violated,
    output wire       used_complete
);

    // the faulty limit sits on this path alone
    assign violated = complete && accumulate && coil == 2'd0
                   || mutant_complete && mutant_accumulate && mutant_coil == 2'd0;

    // equal to the mutant's own completion wherever the lemma holds
    assign used_complete = mutant_complete && !(mutant_accumulate && mutant_coil == 2'd0);

endmodule
