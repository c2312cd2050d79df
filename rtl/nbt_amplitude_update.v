module nbt_amplitude_update (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [31:0] state_re,
    input  wire [31:0] state_im,
    input  wire [31:0] demod_re,
    input  wire [31:0] demod_im,
    input  wire [3:0]  step,

    output reg  [31:0] amplitude_re,
    output reg  [31:0] amplitude_im
);

    reg  [31:0] held_re;
    reg  [31:0] held_im;
    reg  [32:0] difference_re;
    reg  [32:0] difference_im;
    reg  [3:0]  held_step;

    // difference d - A
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_re       <= 32'd0;
            held_im       <= 32'd0;
            difference_re <= 33'd0;
            difference_im <= 33'd0;
            held_step     <= 4'd0;
        end else begin
            held_re       <= state_re;
            held_im       <= state_im;
            difference_re <= {demod_re[31], demod_re} - {state_re[31], state_re};
            difference_im <= {demod_im[31], demod_im} - {state_im[31], state_im};
            held_step     <= step;
        end
    end

    // step and add
    // A' lies between A and d, so the sum always fits in 32 bits.
    wire signed [32:0] difference_re_signed = difference_re;
    wire signed [32:0] difference_im_signed = difference_im;
    wire        [32:0] step_re = difference_re_signed >>> held_step;
    wire        [32:0] step_im = difference_im_signed >>> held_step;
    wire        [32:0] sum_re  = {held_re[31], held_re} + step_re;
    wire        [32:0] sum_im  = {held_im[31], held_im} + step_im;
    wire               unused_sum_sign = sum_re[32] ^ sum_im[32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude_re <= 32'd0;
            amplitude_im <= 32'd0;
        end else begin
            amplitude_re <= sum_re[31:0];
            amplitude_im <= sum_im[31:0];
        end
    end

endmodule
