module phasor_order (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       phasor_valid,
    input  wire       phasor_frame_start,
    input  wire [3:0] phasor_tone,
    output wire       allowed
);

    // A reset starts a sweep of 256 cycles, and no word comes before it ends.
    reg  [7:0] sweep_address;
    reg        sweep_done;
    reg  [5:0] since_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_address <= 8'd0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep_address <= sweep_address + 8'd1;
            sweep_done <= sweep_address == 8'd255;
        end
    end

    // cycles since the last frame start, 0 once 64 have passed
    always @(posedge clk) begin
        if (!rst_n) begin
            since_start <= 6'd0;
        end else if (phasor_frame_start) begin
            since_start <= 6'd1;
        end else if (since_start != 6'd0) begin
            since_start <= since_start + 6'd1;
        end
    end

    wire settled       = sweep_done || !phasor_valid && !phasor_frame_start;
    wire start_allowed = !phasor_frame_start || since_start == 6'd0 && (!phasor_valid || phasor_tone == 4'd0);
    wire word_allowed  = !phasor_valid || phasor_frame_start
                      || since_start != 6'd0 && since_start[1:0] == 2'd0 && phasor_tone == since_start[5:2];

    assign allowed = !rst_n || settled && start_allowed && word_allowed;

endmodule
