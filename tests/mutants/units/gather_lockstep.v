// connect gather_valid gold.gather_valid
module gather_lockstep (
    input  wire [3:0] gather_valid,
    output wire       violated
);

    // the coil groups run in lockstep
    assign violated = gather_valid != 4'b0000 && gather_valid != 4'b1111;

endmodule
