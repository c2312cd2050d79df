module nbt_stream_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire [3:0]   sample_valid,
    input  wire         sample_parity,
    input  wire         sample_last,

    input  wire [3:0]   residual_valid,
    input  wire [511:0] residual_data,

    output reg  [127:0] m_axis_tdata,
    output reg          m_axis_tvalid,
    output reg          m_axis_tlast,
    input  wire         m_axis_tready,

    output wire         beat_left,
    output reg          beat_left_parity,
    output wire [2:0]   residuals_back
);

    // The buffer has one half per frame parity, and entry (p, g) takes the
    // residual of group g, so no entry needs a selector on its input.
    // A group can hold a second beat while the residual of the first is
    // still on its way out, so each group keeps the tags of two beats.
    reg [1:0] tag_first [0:3];
    reg [1:0] tag_second [0:3];
    reg [1:0] tag_count [0:3];

    wire [127:0] entry_data [0:7];
    wire [7:0]   entry_last;
    reg  [7:0]   entry_valid;
    reg          read_parity;
    reg  [1:0]   read_position;

    wire [2:0] read_index;
    wire       output_load;
    wire       read_frame_end;

    genvar g;
    genvar p;

    // tags in sample order, per group
    generate
        for (g = 0; g < 4; g = g + 1) begin : group_tags
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tag_first[g] <= 2'd0;
                    tag_second[g] <= 2'd0;
                    tag_count[g] <= 2'd0;
                end else begin
                    case ({sample_valid[g], residual_valid[g]})
                        2'b10: begin
                            if (tag_count[g] == 2'd0) begin
                                tag_first[g] <= {sample_last, sample_parity};
                            end else begin
                                tag_second[g] <= {sample_last, sample_parity};
                            end
                            tag_count[g] <= tag_count[g] + 2'd1;
                        end
                        2'b01: begin
                            tag_first[g] <= tag_second[g];
                            tag_count[g] <= tag_count[g] - 2'd1;
                        end
                        2'b11: begin
                            if (tag_count[g] == 2'd1) begin
                                tag_first[g] <= {sample_last, sample_parity};
                            end else begin
                                tag_first[g] <= tag_second[g];
                                tag_second[g] <= {sample_last, sample_parity};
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

            // reorder buffer, each entry clocked only when it is written
            for (p = 0; p < 2; p = p + 1) begin : halves
                localparam [2:0] INDEX = 4 * p + g;

                wire        written;
                wire        entry_clk;
                reg [127:0] stored_data;
                reg         stored_last;

                assign written = residual_valid[g] & (tag_first[g][0] == p);

                nbt_clock_gate u_entry_gate (
                    .clk       (clk),
                    .enable    (written),
                    .test_mode (test_mode),
                    .gated_clk (entry_clk)
                );

                always @(posedge entry_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        stored_data <= 128'd0;
                        stored_last <= 1'b0;
                    end else begin
                        stored_data <= residual_data[128 * g +: 128];
                        stored_last <= tag_first[g][1];
                    end
                end

                assign entry_data[INDEX] = stored_data;
                assign entry_last[INDEX] = stored_last;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        entry_valid[INDEX] <= 1'b0;
                    end else begin
                        assert (!(written && entry_valid[INDEX]));
                        if (written) begin
                            entry_valid[INDEX] <= 1'b1;
                        end else if (output_load && read_index == INDEX) begin
                            entry_valid[INDEX] <= 1'b0;
                        end
                    end
                end
            end
        end
    endgenerate

    // output register, frames read back in the order of the input framing
    assign read_index = {read_parity, read_position};
    assign output_load = entry_valid[read_index] & (~m_axis_tvalid | m_axis_tready);
    assign read_frame_end = entry_last[read_index] | (read_position == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata <= 128'd0;
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
            beat_left_parity <= 1'b0;
            read_parity <= 1'b0;
            read_position <= 2'd0;
        end else begin
            if (output_load) begin
                m_axis_tdata <= entry_data[read_index];
                m_axis_tlast <= entry_last[read_index];
                m_axis_tvalid <= 1'b1;
                beat_left_parity <= read_parity;
                if (read_frame_end) begin
                    read_parity <= ~read_parity;
                    read_position <= 2'd0;
                end else begin
                    read_position <= read_position + 2'd1;
                end
            end else if (m_axis_tready) begin
                m_axis_tvalid <= 1'b0;
            end
        end
    end

    assign beat_left = m_axis_tvalid & m_axis_tready;
    assign residuals_back = {2'd0, residual_valid[0]} + {2'd0, residual_valid[1]}
                          + {2'd0, residual_valid[2]} + {2'd0, residual_valid[3]};

endmodule
