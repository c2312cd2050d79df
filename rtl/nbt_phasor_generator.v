module nbt_phasor_generator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        advance,
    input  wire        read_request,
    input  wire [3:0]  read_tone,
    input  wire [1:0]  phase,

    output reg         phase_read_enable,
    output reg         frequency_read_enable,
    output reg  [7:0]  read_address,
    input  wire [31:0] phase_data,
    input  wire [31:0] frequency_data,

    input  wire        word_send,
    input  wire        word_frame_start,
    input  wire [3:0]  word_tone,
    input  wire        word_enable,
    input  wire [3:0]  word_step,
    input  wire        word_notch_enable,

    output reg         phasor_valid,
    output reg         phasor_frame_start,
    output reg  [3:0]  phasor_tone,
    output reg  [15:0] phasor_demod_re,
    output reg  [15:0] phasor_demod_im,
    output reg  [15:0] phasor_rebuild_re,
    output reg  [15:0] phasor_rebuild_im,
    output reg  [3:0]  phasor_step,
    output reg         phasor_notch_enable
);

    localparam signed [20:0] K = 21'sd318366;
    localparam signed [30:0] ANGLE_0 = 31'sd536870912;
    localparam signed [29:0] ANGLE_1 = 30'sd316933406;

    function [31:0] arctangent;
        input integer i;
        begin
            case (i)
                2: arctangent = 32'd167458907;
                3: arctangent = 32'd85004756;
                4: arctangent = 32'd42667331;
                5: arctangent = 32'd21354465;
                6: arctangent = 32'd10679838;
                7: arctangent = 32'd5340245;
                8: arctangent = 32'd2670163;
                9: arctangent = 32'd1335087;
                10: arctangent = 32'd667544;
                11: arctangent = 32'd333772;
                12: arctangent = 32'd166886;
                13: arctangent = 32'd83443;
                14: arctangent = 32'd41722;
                default: arctangent = 32'd20861;
            endcase
        end
    endfunction

    // (v + 8) >>> 4, limited to +-32767
    function [15:0] round_saturate;
        input [20:3] value;
        reg signed [17:0] shifted;
        begin
            shifted = $signed({value[20], value[20:4]}) + $signed({17'd0, value[3]});
            if (shifted > 18'sd32767) begin
                round_saturate = 16'h7FFF;
            end else if (shifted < -18'sd32767) begin
                round_saturate = 16'h8001;
            end else begin
                round_saturate = shifted[15:0];
            end
        end
    endfunction

    wire gated_clk;

    nbt_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (advance),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    // port A reads, theta_last in phase 0, theta and w in phase 1
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_read_enable <= 1'b0;
            frequency_read_enable <= 1'b0;
            read_address <= 8'd0;
        end else begin
            phase_read_enable <= read_request;
            frequency_read_enable <= read_request & phase[0];
            read_address <= {3'd0, ~phase[0], read_tone};
        end
    end

    // theta_last arrives in phase 3 and goes in at once as the demodulation
    // phase. theta and w arrive in phase 0, and their sum goes in one cycle
    // later as the rebuild phase.
    reg  [31:0] advanced_phase;
    wire [31:0] start_phase;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            advanced_phase <= 32'd0;
        end else begin
            advanced_phase <= phase_data + frequency_data;
        end
    end

    assign start_phase = (phase == 2'd3) ? phase_data : advanced_phase;

    // quadrant and the first two rotations, whose x and y are constants
    wire               upper;
    wire               lower;
    wire signed [20:0] x0;
    wire signed [20:0] y0;
    wire signed [30:0] z0;
    wire signed [20:0] x1;
    wire signed [20:0] y1;
    wire signed [30:0] z1;
    wire signed [20:0] x2;
    wire signed [20:0] y2;
    wire signed [29:0] z2;

    assign upper = start_phase[31:30] == 2'b01;
    assign lower = start_phase[31:30] == 2'b10;
    assign x0 = (upper | lower) ? 21'sd0 : K;
    assign y0 = upper ? K : (lower ? -K : 21'sd0);
    assign z0 = {start_phase[30] ^ (upper | lower), start_phase[29:0]};

    assign x1 = z0[30] ? x0 + y0 : x0 - y0;
    assign y1 = z0[30] ? y0 - x0 : y0 + x0;
    assign z1 = z0[30] ? z0 + ANGLE_0 : z0 - ANGLE_0;

    assign x2 = z1[30] ? x1 + (y1 >>> 1) : x1 - (y1 >>> 1);
    assign y2 = z1[30] ? y1 - (x1 >>> 1) : y1 + (x1 >>> 1);
    assign z2 = z1[30] ? z1[29:0] + ANGLE_1 : z1[29:0] - ANGLE_1;

    reg signed [20:0] start_x;
    reg signed [20:0] start_y;
    reg signed [29:0] start_z;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_x <= 21'sd0;
            start_y <= 21'sd0;
            start_z <= 30'sd0;
        end else begin
            start_x <= x2;
            start_y <= y2;
            start_z <= z2;
        end
    end

    // rotations 2 to 15, one per stage
    // After rotation i the residual angle is at most atan(2^-i), so z loses
    // one bit per stage.
    genvar i;

    generate
        for (i = 2; i < 16; i = i + 1) begin : rotation
            localparam integer Z_WIDTH = (i == 15) ? 1 : 32 - i;
            localparam [31:0] ANGLE = arctangent(i);

            wire signed [20:0]        x_in;
            wire signed [20:0]        y_in;
            wire signed [Z_WIDTH-1:0] z_in;
            // the low three bits of the last rotation fall away in the rounding
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [20:0]        x_next;
            wire signed [20:0]        y_next;
            /* verilator lint_on UNUSEDSIGNAL */

            if (i == 2) begin : first
                assign x_in = start_x;
                assign y_in = start_y;
                assign z_in = start_z;
            end else begin : next
                assign x_in = rotation[i - 1].full.x_out;
                assign y_in = rotation[i - 1].full.y_out;
                assign z_in = rotation[i - 1].angle_stage.z_out;
            end

            assign x_next = z_in[Z_WIDTH - 1] ? x_in + (y_in >>> i) : x_in - (y_in >>> i);
            assign y_next = z_in[Z_WIDTH - 1] ? y_in - (x_in >>> i) : y_in + (x_in >>> i);

            if (i < 15) begin : full
                reg signed [20:0] x_out;
                reg signed [20:0] y_out;

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        x_out <= 21'sd0;
                        y_out <= 21'sd0;
                    end else begin
                        x_out <= x_next;
                        y_out <= y_next;
                    end
                end
            end else begin : full
                reg [20:3] x_out;
                reg [20:3] y_out;

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        x_out <= 18'd0;
                        y_out <= 18'd0;
                    end else begin
                        x_out <= x_next[20:3];
                        y_out <= y_next[20:3];
                    end
                end
            end

            if (i < 14) begin : angle_stage
                reg [30-i:0] z_out;

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        z_out <= {(31 - i){1'b0}};
                    end else if (z_in[Z_WIDTH - 1]) begin
                        z_out <= z_in[30-i:0] + ANGLE[30-i:0];
                    end else begin
                        z_out <= z_in[30-i:0] - ANGLE[30-i:0];
                    end
                end
            end else if (i == 14) begin : angle_stage
                // the last rotation needs only the sign of the residual angle
                reg z_out;

                always @(posedge gated_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        z_out <= 1'b0;
                    end else if (z_in[Z_WIDTH - 1]) begin
                        z_out <= z_in < -$signed(ANGLE[17:0]);
                    end else begin
                        z_out <= z_in < $signed(ANGLE[17:0]);
                    end
                end
            end
        end
    endgenerate

    // output rounding, demodulation pair held until the rebuild pair follows
    wire [15:0] cosine;
    wire [15:0] sine;
    reg  [15:0] held_cosine;
    reg  [15:0] held_sine;
    reg  [15:0] word_demod_re;
    reg  [15:0] word_demod_im;
    reg  [15:0] word_rebuild_re;
    reg  [15:0] word_rebuild_im;

    assign cosine = round_saturate(rotation[15].full.x_out);
    assign sine = round_saturate(rotation[15].full.y_out);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_cosine <= 16'd0;
            held_sine <= 16'd0;
            word_demod_re <= 16'd0;
            word_demod_im <= 16'd0;
            word_rebuild_re <= 16'd0;
            word_rebuild_im <= 16'd0;
        end else begin
            if (phase == 2'd2) begin
                held_cosine <= cosine;
                held_sine <= sine;
            end
            if (phase == 2'd0) begin
                word_demod_re <= held_cosine;
                word_demod_im <= held_sine;
                word_rebuild_re <= cosine;
                word_rebuild_im <= sine;
            end
        end
    end

    // broadcast register in the strip
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phasor_valid <= 1'b0;
            phasor_frame_start <= 1'b0;
            phasor_tone <= 4'd0;
            phasor_demod_re <= 16'd0;
            phasor_demod_im <= 16'd0;
            phasor_rebuild_re <= 16'd0;
            phasor_rebuild_im <= 16'd0;
            phasor_step <= 4'd0;
            phasor_notch_enable <= 1'b0;
        end else begin
            phasor_valid <= word_send & word_enable;
            phasor_frame_start <= word_frame_start;
            phasor_demod_re <= word_demod_re;
            phasor_demod_im <= word_demod_im;
            phasor_rebuild_re <= word_rebuild_re;
            phasor_rebuild_im <= word_rebuild_im;
            if (word_send) begin
                phasor_tone <= word_tone;
                phasor_step <= word_step;
                phasor_notch_enable <= word_notch_enable;
            end
        end
    end

endmodule
