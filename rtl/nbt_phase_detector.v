module nbt_phase_detector (
    input  wire        clk,
    input  wire        update_clk,
    input  wire        rst_n,

    input  wire signed [17:0] a_re,
    input  wire signed [17:0] a_im,
    input  wire signed [17:0] u_re,
    input  wire signed [17:0] u_im,

    input  wire        slot_valid,
    input  wire [1:0]  slot_coil,
    input  wire [3:0]  slot_tone,

    output reg         gather_valid,
    output reg  [1:0]  gather_coil,
    output reg  [3:0]  gather_tone,
    output reg  [23:0] gather_error,
    output reg  [15:0] gather_magnitude
);

    // partial products of u_im a_re and u_re a_im, with a split into a signed
    // high part and an unsigned low part of nine bits each
    wire signed [8:0] a_re_high = a_re[17:9];
    wire signed [8:0] a_im_high = a_im[17:9];
    wire signed [9:0] a_re_low  = {1'b0, a_re[8:0]};
    wire signed [9:0] a_im_low  = {1'b0, a_im[8:0]};

    reg  [26:0] cross_re_high;
    reg  [26:0] cross_re_low;
    reg  [26:0] cross_im_high;
    reg  [26:0] cross_im_low;
    reg  [17:0] magnitude_re;
    reg  [17:0] magnitude_im;

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_re_high <= 27'd0;
            cross_re_low  <= 27'd0;
            cross_im_high <= 27'd0;
            cross_im_low  <= 27'd0;
            magnitude_re  <= 18'd0;
            magnitude_im  <= 18'd0;
        end else begin
            cross_re_high <= u_im * a_re_high;
            cross_re_low  <= u_im * a_re_low;
            cross_im_high <= u_re * a_im_high;
            cross_im_low  <= u_re * a_im_low;
            magnitude_re  <= a_re[17] ? 18'd0 - a_re : a_re;
            magnitude_im  <= a_im[17] ? 18'd0 - a_im : a_im;
        end
    end

    // P = u_im a_re - u_re a_im, and the alpha-max-beta-min magnitude
    wire [36:0] cross_re_high_term = {cross_re_high[26], cross_re_high, 9'd0};
    wire [36:0] cross_im_high_term = {cross_im_high[26], cross_im_high, 9'd0};
    wire [36:0] cross_re_low_term  = {{10{cross_re_low[26]}}, cross_re_low};
    wire [36:0] cross_im_low_term  = {{10{cross_im_low[26]}}, cross_im_low};

    wire [18:0] estimate_re_larger = {1'b0, magnitude_re} + {3'd0, magnitude_im[17:2]} + {4'd0, magnitude_im[17:3]};
    wire [18:0] estimate_im_larger = {1'b0, magnitude_im} + {3'd0, magnitude_re[17:2]} + {4'd0, magnitude_re[17:3]};

    reg  [36:0] cross_product;
    reg  [18:0] magnitude;

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_product     <= 37'd0;
            magnitude <= 19'd0;
        end else begin
            cross_product     <= cross_re_high_term + cross_re_low_term - cross_im_high_term - cross_im_low_term;
            magnitude <= (magnitude_re >= magnitude_im) ? estimate_re_larger : estimate_im_larger;
        end
    end

    // leading one and normalization
    reg  [4:0] leading_one;
    integer bit_index;

    always @(*) begin
        leading_one = 5'd0;
        for (bit_index = 1; bit_index < 19; bit_index = bit_index + 1) begin
            if (magnitude[bit_index]) begin
                leading_one = bit_index[4:0];
            end
        end
    end

    wire signed [36:0] cross_product_signed = cross_product;
    wire        [36:0] normalized           = cross_product_signed >>> leading_one;

    // e is below 2^19 by construction, so the upper bits are sign copies
    wire unused_normalized = ^normalized[36:24];

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_coil      <= 2'd0;
            gather_tone      <= 4'd0;
            gather_error     <= 24'd0;
            gather_magnitude <= 16'd0;
        end else begin
            gather_coil      <= slot_coil;
            gather_tone      <= slot_tone;
            gather_error     <= normalized[23:0];
            gather_magnitude <= (magnitude[18:17] != 2'd0) ? 16'hffff : magnitude[16:1];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_valid <= 1'b0;
        end else begin
            gather_valid <= slot_valid;
        end
    end

endmodule
