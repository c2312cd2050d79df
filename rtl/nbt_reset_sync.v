module nbt_reset_sync #(
    parameter SYNCHRONOUS_ASSERTION = 0
) (
    input  wire clock,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg first_stage_n;
    reg second_stage_n;

    generate
        if (SYNCHRONOUS_ASSERTION == 0) begin : asynchronous_assertion
            always @(posedge clock or negedge reset_in_n) begin
                if (!reset_in_n) begin
                    first_stage_n <= 1'b0;
                    second_stage_n <= 1'b0;
                end else begin
                    first_stage_n <= 1'b1;
                    second_stage_n <= first_stage_n;
                end
            end
        end else begin : synchronous_assertion
            // No asynchronous reset on these two flops, so that the assertion
            // also passes both stages and the output only changes on a clock edge.
            always @(posedge clock) begin
                first_stage_n <= reset_in_n;
                second_stage_n <= first_stage_n;
            end
        end
    endgenerate

    // bypass in test mode
    assign reset_out_n = test_mode ? reset_in_n : second_stage_n;

endmodule
