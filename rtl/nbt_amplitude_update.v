module nbt_amplitude_update (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [31:0] state_re,
    input  wire [31:0] state_im,
    input  wire [31:0] demod_re,
    input  wire [31:0] demod_im,
    input  wire [3:0]  step,
    input  wire        notch,

    output reg  [31:0] amplitude_re,
    output reg  [31:0] amplitude_im
);

    reg  [31:0] held_re;
    reg  [31:0] held_im;
    reg  [32:0] scaled_re;
    reg  [32:0] scaled_im;

    // d >>> k, or (d - A) >>> k without notch
    // A tone that is not notched stays in the residual, so its estimate
    // follows d through a first-order low-pass instead of integrating it.
    wire [32:0] leak_re = notch ? 33'd0 : {state_re[31], state_re};
    wire [32:0] leak_im = notch ? 33'd0 : {state_im[31], state_im};

    wire signed [32:0] operand_re = {demod_re[31], demod_re} - leak_re;
    wire signed [32:0] operand_im = {demod_im[31], demod_im} - leak_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_re   <= 32'd0;
            held_im   <= 32'd0;
            scaled_re <= 33'd0;
            scaled_im <= 33'd0;
        end else begin
            held_re   <= state_re;
            held_im   <= state_im;
            scaled_re <= operand_re >>> step;
            scaled_im <= operand_im >>> step;
        end
    end

    // A' = sat(A + scaled)
    // Without notch A' lies between A and d, so only a notched tone can
    // saturate, and 33 bits hold every sum.
    wire [32:0] sum_re = {held_re[31], held_re} + scaled_re;
    wire [32:0] sum_im = {held_im[31], held_im} + scaled_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amplitude_re <= 32'd0;
            amplitude_im <= 32'd0;
        end else begin
            amplitude_re <= saturate(sum_re);
            amplitude_im <= saturate(sum_im);
        end
    end

    function [31:0] saturate;
        input [32:0] value;
        begin
            if (value[32] != value[31]) begin
                saturate = {value[32], {31{~value[32]}}};
            end else begin
                saturate = value[31:0];
            end
        end
    endfunction

endmodule
