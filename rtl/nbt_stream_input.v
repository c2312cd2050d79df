module nbt_stream_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         core_running,

    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    output reg          s_axis_tready,

    input  wire         slot_open,
    input  wire         frame_taken,
    output reg          frame_ready,

    input  wire         beat_left,
    input  wire         beat_left_parity,
    input  wire [2:0]   residuals_back,

    output reg  [3:0]   sample_valid,
    output reg  [127:0] sample_data,
    output reg          sample_parity,
    output reg          sample_last,

    output reg          short_frame_seen,
    output reg          missing_last_seen
);

    reg [1:0]   position;
    reg         frame_parity;
    reg         frame_pending;
    reg         short_pending;
    reg [2:0]   held_even;
    reg [2:0]   held_odd;
    reg [3:0]   beats_in_flight;

    reg         input_valid;
    reg [127:0] input_data;
    reg         input_last;
    reg [1:0]   input_group;
    reg         input_parity;
    reg         input_frame_end;
    reg         sample_frame_end;

    wire accept;
    wire frame_end;
    wire admit;
    wire [3:0] in_flight_next;

    assign accept = s_axis_tvalid & s_axis_tready;
    assign frame_end = s_axis_tlast | (position == 2'd3);

    // First beat of a frame. Frames alternate between the two halves of the
    // output buffer, and a frame starts only when every beat of its half
    // has left, which also keeps at most four beats held.
    assign admit = ~frame_pending & slot_open & ~short_pending
                 & (frame_parity ? (held_odd == 3'd0) : (held_even == 3'd0));

    // ready for the next cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
        end else if (!core_running) begin
            s_axis_tready <= 1'b0;
        end else if (accept) begin
            s_axis_tready <= ~frame_end;
        end else if (position != 2'd0) begin
            s_axis_tready <= 1'b1;
        end else begin
            s_axis_tready <= admit;
        end
    end

    // framing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 2'd0;
            frame_parity <= 1'b0;
            frame_pending <= 1'b0;
            short_pending <= 1'b0;
            short_frame_seen <= 1'b0;
            missing_last_seen <= 1'b0;
        end else begin
            short_frame_seen <= accept & s_axis_tlast & (position != 2'd3);
            missing_last_seen <= accept & ~s_axis_tlast & (position == 2'd3);
            if (accept) begin
                position <= frame_end ? 2'd0 : position + 2'd1;
                frame_parity <= frame_parity ^ frame_end;
            end
            if (accept && position == 2'd3) begin
                frame_pending <= 1'b1;
            end else if (frame_taken) begin
                frame_pending <= 1'b0;
            end
            if (accept && s_axis_tlast && position != 2'd3) begin
                short_pending <= 1'b1;
            end else if (beats_in_flight == 4'd0) begin
                short_pending <= 1'b0;
            end
        end
    end

    // beat counts
    assign in_flight_next = beats_in_flight + {3'd0, accept} - {1'b0, residuals_back};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_even <= 3'd0;
            held_odd <= 3'd0;
            beats_in_flight <= 4'd0;
        end else begin
            held_even <= held_even + {2'd0, accept & ~frame_parity} - {2'd0, beat_left & ~beat_left_parity};
            held_odd <= held_odd + {2'd0, accept & frame_parity} - {2'd0, beat_left & beat_left_parity};
            beats_in_flight <= in_flight_next;

            // each half of the output buffer holds one frame
            assert (held_even <= 3'd4 && held_odd <= 3'd4);
            assert (!(accept && position == 2'd0 && frame_pending));
        end
    end

    // input register, qualified by its valid bit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_data <= 128'd0;
            input_last <= 1'b0;
            input_group <= 2'd0;
            input_parity <= 1'b0;
            input_frame_end <= 1'b0;
        end else begin
            input_valid <= accept;
            input_data <= s_axis_tdata;
            input_last <= s_axis_tlast;
            input_group <= position;
            input_parity <= frame_parity;
            input_frame_end <= position == 2'd3;
        end
    end

    // transport register toward the coil groups
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 4'd0;
            sample_data <= 128'd0;
            sample_parity <= 1'b0;
            sample_last <= 1'b0;
            sample_frame_end <= 1'b0;
        end else begin
            sample_valid[0] <= input_valid & (input_group == 2'd0);
            sample_valid[1] <= input_valid & (input_group == 2'd1);
            sample_valid[2] <= input_valid & (input_group == 2'd2);
            sample_valid[3] <= input_valid & (input_group == 2'd3);
            sample_frame_end <= input_valid & input_frame_end;
            sample_data <= input_data;
            sample_parity <= input_parity;
            sample_last <= input_last;
        end
    end

    // The ready flag rises one cycle after the fourth beat is at its group, so
    // the frame start of its update reaches the groups after the beat.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_ready <= 1'b0;
        end else if (sample_frame_end) begin
            frame_ready <= 1'b1;
        end else if (frame_taken) begin
            frame_ready <= 1'b0;
        end
    end

endmodule
