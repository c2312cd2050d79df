module nbt_ram_2p_256x32 #(
    parameter integer B_READS = 1
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        a_enable,
    input  wire        a_write,
    input  wire [7:0]  a_address,
    input  wire [31:0] a_write_data,
    output wire [31:0] a_read_data,

    input  wire        b_enable,
    input  wire        b_write,
    input  wire [7:0]  b_address,
    input  wire [31:0] b_write_data,
    output wire [31:0] b_read_data
);

    wire [31:0] a_macro_data;
    wire [31:0] b_macro_data;
    reg  [31:0] a_capture;

    // read enable follows the memory enable, so a write also passes its
    // data through to the read port of the same side
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (a_enable),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (a_macro_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_write),
        .B_REN       (B_READS != 0 && b_enable),
        .B_ADDR      (b_address),
        .B_DIN       (b_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_macro_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // read capture
    // The macro output arrives late in the cycle, so it goes straight into
    // these flops with no logic in front of them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_capture <= 32'd0;
        end else begin
            a_capture <= a_macro_data;
        end
    end

    assign a_read_data = a_capture;

    // A write-only port B has no read register.
    generate
        if (B_READS != 0) begin : port_b_read
            reg [31:0] b_capture;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    b_capture <= 32'd0;
                end else begin
                    b_capture <= b_macro_data;
                end
            end

            assign b_read_data = b_capture;
        end else begin : port_b_write_only
            wire unused_b_macro_data = ^b_macro_data;

            assign b_read_data = 32'd0;
        end
    endgenerate

    // The macro has no collision handling, so the two ports must never
    // meet on one word while either of them writes. Not checked in reset,
    // where the enables can still hold a random start state.
    always @(posedge clk) begin
        if (rst_n && a_enable && b_enable && (a_write || b_write)) begin
            assert (a_address != b_address);
        end
    end

endmodule
