module nbt_loop_combiner (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  gather_valid,
    input  wire [7:0]  gather_coil,
    input  wire [15:0] gather_tone,
    input  wire [95:0] gather_error,
    input  wire [63:0] gather_magnitude,

    output wire        read_request,
    output wire [3:0]  read_tone,

    output wire [3:0]  config_tone,
    input  wire [19:0] config_shifts,
    input  wire [19:0] config_threshold,
    input  wire [3:0]  config_history,

    output reg         error_valid,
    output reg  [23:0] error,
    output reg         error_lock,
    output reg  [3:0]  error_tone,
    output reg  [19:0] error_shifts,
    output reg         error_history
);

    function [4:0] leading_one;
        input [19:0] value;
        integer bit_index;
        begin
            leading_one = 5'd0;
            for (bit_index = 1; bit_index < 20; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    leading_one = bit_index[4:0];
                end
            end
        end
    endfunction

    // receive
    // Data registers in this pipeline load every cycle, and the valid bits
    // say which contents count.
    reg        receive_valid;
    reg [1:0]  receive_coil;
    reg [3:0]  receive_tone;
    reg [95:0] receive_error;
    reg [63:0] receive_magnitude;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_valid <= 1'b0;
            receive_coil <= 2'd0;
            receive_tone <= 4'd0;
            receive_error <= 96'd0;
            receive_magnitude <= 64'd0;
        end else begin
            // the four groups run in lockstep
            assert (gather_valid == 4'b0000 || gather_valid == 4'b1111);
            assert (!gather_valid[0] || gather_coil == {4{gather_coil[1:0]}});
            assert (!gather_valid[0] || gather_tone == {4{gather_tone[3:0]}});

            receive_valid <= gather_valid[0];
            receive_coil <= gather_coil[1:0];
            receive_tone <= gather_tone[3:0];
            receive_error <= gather_error;
            receive_magnitude <= gather_magnitude;
        end
    end

    // sum over the groups
    reg        sum_valid;
    reg [1:0]  sum_coil;
    reg [3:0]  sum_tone;
    reg [25:0] sum_error;
    reg [17:0] sum_magnitude;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_coil <= 2'd0;
            sum_tone <= 4'd0;
            sum_error <= 26'd0;
            sum_magnitude <= 18'd0;
        end else begin
            sum_valid <= receive_valid;
            sum_coil <= receive_coil;
            sum_tone <= receive_tone;
            sum_error <= {{2{receive_error[23]}}, receive_error[23:0]}
                       + {{2{receive_error[47]}}, receive_error[47:24]}
                       + {{2{receive_error[71]}}, receive_error[71:48]}
                       + {{2{receive_error[95]}}, receive_error[95:72]};
            sum_magnitude <= {2'd0, receive_magnitude[15:0]}
                           + {2'd0, receive_magnitude[31:16]}
                           + {2'd0, receive_magnitude[47:32]}
                           + {2'd0, receive_magnitude[63:48]};
        end
    end

    // The loop words are read with the last gather word of the tone, so
    // they arrive together with the normalized error.
    assign read_request = sum_valid & (sum_coil == 2'd3);
    assign read_tone = sum_tone;

    // accumulate over the four coils of each group
    reg        total_valid;
    reg [3:0]  total_tone;
    reg [27:0] total_error;
    reg [19:0] total_magnitude;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_valid <= 1'b0;
            total_tone <= 4'd0;
            total_error <= 28'd0;
            total_magnitude <= 20'd0;
        end else begin
            total_valid <= sum_valid & (sum_coil == 2'd3);
            if (sum_valid) begin
                total_tone <= sum_tone;
                if (sum_coil == 2'd0) begin
                    total_error <= {{2{sum_error[25]}}, sum_error};
                    total_magnitude <= {2'd0, sum_magnitude};
                end else begin
                    total_error <= total_error + {{2{sum_error[25]}}, sum_error};
                    total_magnitude <= total_magnitude + {2'd0, sum_magnitude};
                end
            end
        end
    end

    // normalize, leading one first
    reg        scale_valid;
    reg [3:0]  scale_tone;
    reg [27:0] scale_error;
    reg [4:0]  scale_shift;
    reg        scale_lock;
    reg [19:0] scale_shifts;
    reg        scale_history;

    wire [4:0] total_shift;

    assign config_tone = total_tone;
    assign total_shift = leading_one(total_magnitude);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid <= 1'b0;
            scale_tone <= 4'd0;
            scale_error <= 28'd0;
            scale_shift <= 5'd0;
            scale_lock <= 1'b0;
            scale_shifts <= 20'd0;
            scale_history <= 1'b0;
        end else begin
            scale_valid <= total_valid;
            scale_tone <= total_tone;
            scale_error <= total_error;
            scale_shift <= total_shift;
            scale_lock <= total_magnitude >= config_threshold;
            scale_shifts <= config_shifts;
            scale_history <= config_history == total_tone;
        end
    end

    wire signed [39:0] scaled;
    wire               too_high;
    wire               too_low;

    assign scaled = $signed({scale_error, 12'd0}) >>> scale_shift;
    assign too_high = ~scaled[39] & (scaled[38:23] != 16'h0000);
    assign too_low = scaled[39] & (scaled[38:23] != 16'hFFFF);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            error <= 24'd0;
            error_lock <= 1'b0;
            error_tone <= 4'd0;
            error_shifts <= 20'd0;
            error_history <= 1'b0;
        end else begin
            error_valid <= scale_valid;
            if (too_high) begin
                error <= 24'h7FFFFF;
            end else if (too_low) begin
                error <= 24'h800000;
            end else begin
                error <= scaled[23:0];
            end
            error_lock <= scale_lock;
            error_tone <= scale_tone;
            error_shifts <= scale_shifts;
            error_history <= scale_history;
        end
    end

endmodule
