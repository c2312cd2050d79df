module nbt_tone_engine (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        demod_load,
    input  wire [15:0] demod_x_re,
    input  wire [15:0] demod_x_im,
    input  wire [15:0] demod_p_re,
    input  wire [15:0] demod_p_im,

    input  wire        rebuild_load,
    input  wire [17:0] rebuild_b_re,
    input  wire [17:0] rebuild_b_im,
    input  wire [15:0] rebuild_q_re,
    input  wire [15:0] rebuild_q_im,

    output reg  [34:0] result_re,
    output reg  [34:0] result_im
);

    reg  [17:0] left_re;
    reg  [17:0] left_im;
    reg  [15:0] right_re;
    reg  [15:0] right_im;
    reg         round_operand;

    reg  [25:0] rr_high;
    reg  [25:0] rr_low;
    reg  [25:0] ii_high;
    reg  [25:0] ii_low;
    reg  [25:0] ri_high;
    reg  [25:0] ri_low;
    reg  [25:0] ir_high;
    reg  [25:0] ir_low;
    reg         round_partial;

    // operands
    // A demodulation multiplies by conj(p), so the imaginary part of the
    // phasor is negated here. Its magnitude never exceeds 32767.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_re       <= 18'd0;
            left_im       <= 18'd0;
            right_re      <= 16'd0;
            right_im      <= 16'd0;
            round_operand <= 1'b0;
        end else if (demod_load) begin
            left_re       <= {{2{demod_x_re[15]}}, demod_x_re};
            left_im       <= {{2{demod_x_im[15]}}, demod_x_im};
            right_re      <= demod_p_re;
            right_im      <= 16'd0 - demod_p_im;
            round_operand <= 1'b0;
        end else if (rebuild_load) begin
            left_re       <= rebuild_b_re;
            left_im       <= rebuild_b_im;
            right_re      <= rebuild_q_re;
            right_im      <= rebuild_q_im;
            round_operand <= 1'b1;
        end
    end

    // partial products, right operand split into a signed high byte and an
    // unsigned low byte
    wire signed [17:0] left_re_signed = left_re;
    wire signed [17:0] left_im_signed = left_im;
    wire signed [7:0]  right_re_high  = right_re[15:8];
    wire signed [7:0]  right_im_high  = right_im[15:8];
    wire signed [8:0]  right_re_low   = {1'b0, right_re[7:0]};
    wire signed [8:0]  right_im_low   = {1'b0, right_im[7:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rr_high       <= 26'd0;
            rr_low        <= 26'd0;
            ii_high       <= 26'd0;
            ii_low        <= 26'd0;
            ri_high       <= 26'd0;
            ri_low        <= 26'd0;
            ir_high       <= 26'd0;
            ir_low        <= 26'd0;
            round_partial <= 1'b0;
        end else begin
            rr_high       <= left_re_signed * right_re_high;
            rr_low        <= left_re_signed * right_re_low;
            ii_high       <= left_im_signed * right_im_high;
            ii_low        <= left_im_signed * right_im_low;
            ri_high       <= left_re_signed * right_im_high;
            ri_low        <= left_re_signed * right_im_low;
            ir_high       <= left_im_signed * right_re_high;
            ir_low        <= left_im_signed * right_re_low;
            round_partial <= round_operand;
        end
    end

    // sum of products
    wire [34:0] rr_high_term = {rr_high[25], rr_high, 8'd0};
    wire [34:0] ii_high_term = {ii_high[25], ii_high, 8'd0};
    wire [34:0] ri_high_term = {ri_high[25], ri_high, 8'd0};
    wire [34:0] ir_high_term = {ir_high[25], ir_high, 8'd0};
    wire [34:0] rr_low_term  = {{9{rr_low[25]}}, rr_low};
    wire [34:0] ii_low_term  = {{9{ii_low[25]}}, ii_low};
    wire [34:0] ri_low_term  = {{9{ri_low[25]}}, ri_low};
    wire [34:0] ir_low_term  = {{9{ir_low[25]}}, ir_low};
    wire [34:0] round_term   = {19'd0, round_partial, 15'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_re <= 35'd0;
            result_im <= 35'd0;
        end else begin
            result_re <= rr_high_term + rr_low_term - ii_high_term - ii_low_term + round_term;
            result_im <= ri_high_term + ri_low_term + ir_high_term + ir_low_term + round_term;
        end
    end

    // a demodulation and a rebuild must never load in the same cycle
    always @(posedge clk) begin
        if (rst_n && demod_load) begin
            assert (!rebuild_load);
        end
    end

endmodule
