module nbt_stream_output (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [3:0]   sample_valid,
    input  wire [2:0]   sample_tag,
    input  wire         sample_last,

    input  wire [3:0]   residual_valid,
    input  wire [511:0] residual_data,

    output reg  [127:0] m_axis_tdata,
    output reg          m_axis_tvalid,
    output reg          m_axis_tlast,
    input  wire         m_axis_tready,

    output wire         beat_left,
    output wire [2:0]   residuals_back
);

    // A group can hold a second beat while the residual of the first is
    // still on its way out, so each group keeps two tags.
    reg [3:0] tag_first [0:3];
    reg [3:0] tag_second [0:3];
    reg [1:0] tag_count [0:3];

    reg [127:0] entry_data [0:7];
    reg [7:0]   entry_last;
    reg [7:0]   entry_valid;
    reg [2:0]   read_pointer;

    wire [7:0] entry_write [0:3];
    wire       output_load;

    genvar g;
    genvar k;

    // tags in sample order, per group
    generate
        for (g = 0; g < 4; g = g + 1) begin : group_tags
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tag_first[g] <= 4'd0;
                    tag_second[g] <= 4'd0;
                    tag_count[g] <= 2'd0;
                end else begin
                    case ({sample_valid[g], residual_valid[g]})
                        2'b10: begin
                            if (tag_count[g] == 2'd0) begin
                                tag_first[g] <= {sample_last, sample_tag};
                            end else begin
                                tag_second[g] <= {sample_last, sample_tag};
                            end
                            tag_count[g] <= tag_count[g] + 2'd1;
                        end
                        2'b01: begin
                            tag_first[g] <= tag_second[g];
                            tag_count[g] <= tag_count[g] - 2'd1;
                        end
                        2'b11: begin
                            if (tag_count[g] == 2'd1) begin
                                tag_first[g] <= {sample_last, sample_tag};
                            end else begin
                                tag_first[g] <= tag_second[g];
                                tag_second[g] <= {sample_last, sample_tag};
                            end
                        end
                        default: begin
                        end
                    endcase

                    // every residual has its beat, and a group never holds three
                    assert (!(residual_valid[g] && tag_count[g] == 2'd0));
                    assert (!(sample_valid[g] && !residual_valid[g] && tag_count[g] == 2'd2));
                end
            end

            for (k = 0; k < 8; k = k + 1) begin : entry_select
                assign entry_write[g][k] = residual_valid[g] & (tag_first[g][2:0] == k);
            end
        end
    endgenerate

    // reorder buffer
    generate
        for (k = 0; k < 8; k = k + 1) begin : entries
            wire written;
            wire [127:0] data;
            wire last;

            assign written = entry_write[0][k] | entry_write[1][k] | entry_write[2][k] | entry_write[3][k];
            assign data = ({128{entry_write[0][k]}} & residual_data[127:0])
                        | ({128{entry_write[1][k]}} & residual_data[255:128])
                        | ({128{entry_write[2][k]}} & residual_data[383:256])
                        | ({128{entry_write[3][k]}} & residual_data[511:384]);
            assign last = (entry_write[0][k] & tag_first[0][3])
                        | (entry_write[1][k] & tag_first[1][3])
                        | (entry_write[2][k] & tag_first[2][3])
                        | (entry_write[3][k] & tag_first[3][3]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_data[k] <= 128'd0;
                    entry_last[k] <= 1'b0;
                    entry_valid[k] <= 1'b0;
                end else begin
                    if (written) begin
                        entry_data[k] <= data;
                        entry_last[k] <= last;
                    end
                    assert (!(written && entry_valid[k]));
                    if (written) begin
                        entry_valid[k] <= 1'b1;
                    end else if (output_load && read_pointer == k) begin
                        entry_valid[k] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // output register
    assign output_load = entry_valid[read_pointer] & (~m_axis_tvalid | m_axis_tready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= 128'd0;
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            read_pointer <= 3'd0;
        end else begin
            if (output_load) begin
                m_axis_tdata <= entry_data[read_pointer];
                m_axis_tlast <= entry_last[read_pointer];
                m_axis_tvalid <= 1'b1;
                read_pointer <= read_pointer + 3'd1;
            end else if (m_axis_tready) begin
                m_axis_tvalid <= 1'b0;
            end
        end
    end

    assign beat_left = m_axis_tvalid & m_axis_tready;
    assign residuals_back = {2'd0, residual_valid[0]} + {2'd0, residual_valid[1]}
                          + {2'd0, residual_valid[2]} + {2'd0, residual_valid[3]};

endmodule
