module nbt_loop_filter (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        error_valid,
    input  wire [23:0] error,
    input  wire        error_lock,
    input  wire [3:0]  error_tone,
    input  wire [19:0] error_shifts,
    input  wire        error_history,

    input  wire [31:0] old_phase,
    input  wire [31:0] old_frequency,
    input  wire [31:0] old_drift,
    input  wire [23:0] old_error,

    output reg         write_valid,
    output reg  [3:0]  write_tone,
    output reg         write_lock,
    output reg  [31:0] write_phase,
    output wire [31:0] write_frequency,
    output reg  [31:0] write_drift,
    output reg  [23:0] write_error,
    output reg         write_history
);

    // low 32 bits of (v * 2^20) >>> g, zero for g = 0
    function [31:0] term;
        input [4:0]  shift;
        input [24:0] value;
        reg [62:0] wide;
        begin
            wide = {{18{value[24]}}, value, 20'd0};
            term = (shift == 5'd0) ? 32'd0 : wide[{1'b0, shift} +: 32];
        end
    endfunction

    wire [4:0]  kp;
    wire [4:0]  ki;
    wire [4:0]  kr;
    wire [24:0] error_wide;

    assign kp = error_shifts[4:0];
    assign ki = error_shifts[9:5];
    assign kr = error_shifts[19:15];
    assign error_wide = {error[23], error};

    wire [31:0] proportional;
    wire [31:0] integral;
    wire [31:0] drift_step;

    assign proportional = term(kp, error_wide);
    assign integral = term(ki, error_wide);
    assign drift_step = term(kr, error_wide);

    // proportional, integral and drift terms
    reg        first_valid;
    reg [3:0]  first_tone;
    reg        first_lock;
    reg        first_history;
    reg [4:0]  first_kf;
    reg [23:0] first_error;
    reg [24:0] first_difference;
    reg [31:0] first_phase;
    reg [31:0] first_frequency;
    reg [31:0] first_drift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            first_tone <= 4'd0;
            first_lock <= 1'b0;
            first_history <= 1'b0;
            first_kf <= 5'd0;
            first_error <= 24'd0;
            first_difference <= 25'd0;
            first_phase <= 32'd0;
            first_frequency <= 32'd0;
            first_drift <= 32'd0;
        end else begin
            first_valid <= error_valid;
            first_tone <= error_tone;
            first_lock <= error_lock;
            first_history <= error_history;
            first_kf <= error_shifts[14:10];
            first_error <= error;
            first_difference <= error_wide - {old_error[23], old_error};
            if (error_lock) begin
                first_phase <= old_phase + old_frequency + proportional;
                first_frequency <= old_frequency + old_drift + integral;
                first_drift <= old_drift + drift_step;
            end else begin
                first_phase <= old_phase + old_frequency;
                first_frequency <= old_frequency;
                first_drift <= old_drift;
            end
        end
    end

    // difference term
    reg [31:0] frequency_sum;
    reg [31:0] frequency_difference;

    wire [31:0] difference_step;

    assign difference_step = term(first_kf, first_difference);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_tone <= 4'd0;
            write_lock <= 1'b0;
            write_history <= 1'b0;
            write_phase <= 32'd0;
            write_drift <= 32'd0;
            write_error <= 24'd0;
            frequency_sum <= 32'd0;
            frequency_difference <= 32'd0;
        end else begin
            write_valid <= first_valid;
            write_tone <= first_tone;
            write_lock <= first_lock;
            write_history <= first_history;
            write_phase <= first_phase;
            write_drift <= first_drift;
            write_error <= first_error;
            frequency_sum <= first_frequency;
            frequency_difference <= first_lock ? difference_step : 32'd0;
        end
    end

    assign write_frequency = frequency_sum + frequency_difference;

endmodule
