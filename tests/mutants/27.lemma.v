// connect complete gold.u_coil_group_1.update_complete
// connect accumulate gold.u_coil_group_1.accumulate_valid
// connect coil gold.u_coil_group_1.accumulate_coil
module lemma (
    input  wire       complete,
    input  wire       accumulate,
    input  wire [1:0] coil,
    output wire       violated
);

    // the faulty limit sits on this path alone
    assign violated = complete && accumulate && coil == 2'd0;

endmodule
