module sweep_order (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       sweep_active,
    input  wire [7:0] sweep_address,
    output wire       allowed
);

    // the sweep as it must run from a reset or from the start
    reg  [7:0] expected_address;
    reg        expected_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            expected_address <= 8'd0;
            expected_done <= 1'b0;
        end else if (!expected_done) begin
            expected_address <= expected_address + 8'd1;
            expected_done <= expected_address == 8'd255;
        end
    end

    assign allowed = !rst_n ? sweep_active && sweep_address == 8'd0
                   : sweep_active == !expected_done && (expected_done || sweep_address == expected_address);

endmodule
