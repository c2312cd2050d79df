module nbt_slot_sequencer (
    input  wire        clk,
    input  wire        update_clk,
    input  wire        rst_n,

    input  wire        word_valid,
    input  wire        frame_start,
    input  wire [3:0]  word_tone,
    input  wire [3:0]  word_step,
    input  wire        word_notch,
    input  wire [15:0] word_rebuild_re,
    input  wire [15:0] word_rebuild_im,

    input  wire [3:0]  history_tone,
    input  wire        history_freeze,

    output reg         sweep_done,
    output reg  [7:0]  sweep_address,

    output wire        update_start,
    output wire        update_complete,

    output wire        issue_valid,
    output wire [1:0]  issue_coil,

    output reg         read_enable,
    output reg  [7:0]  read_address,
    output reg         write_enable,
    output reg  [7:0]  write_address,

    output reg         engine_phase,
    output reg         demod_select,
    output reg         accumulate_select,
    output wire [3:0]  update_step,
    output wire        update_notch,

    output wire        rebuild_valid,
    output wire [1:0]  rebuild_coil,
    output wire [3:0]  rebuild_tone,
    output wire [15:0] rebuild_re,
    output wire [15:0] rebuild_im,
    output wire        capture_valid,

    output wire        accumulate_valid,
    output wire [1:0]  accumulate_coil
);

    integer parity;
    integer stage;

    // initialization sweep
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_done    <= 1'b0;
            sweep_address <= 8'd0;
        end else if (!sweep_done) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'd255) begin
                sweep_done <= 1'b1;
            end
        end
    end

    assign update_start = frame_start && sweep_done;

    // update frame counter and completion token
    // The last slot issues 63 cycles after the update starts, whether or not
    // its tone is enabled. The token follows it down the slot pipeline and
    // marks the prediction complete at the accumulate stage.
    reg        frame_active;
    reg  [5:0] frame_cycle;
    reg  [7:0] token;

    wire last_issue = frame_active && frame_cycle == 6'd63;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            frame_cycle  <= 6'd0;
            token        <= 8'd0;
        end else begin
            if (update_start) begin
                frame_active <= 1'b1;
                frame_cycle  <= 6'd1;
            end else if (frame_active) begin
                frame_cycle  <= frame_cycle + 6'd1;
                if (last_issue) begin
                    frame_active <= 1'b0;
                end
            end
            token <= {token[6:0], last_issue};
        end
    end

    assign update_complete = token[7];

    // engine alternation
    // Engines take turns by cycle, not by slot, because two updates can start
    // an odd number of cycles apart. A rebuild comes five cycles after its
    // demodulation, so it always finds its engine free. The multiplexers get
    // their own copies of the phase to keep the fanout off the multipliers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_phase      <= 1'b0;
            demod_select      <= 1'b0;
            accumulate_select <= 1'b0;
        end else begin
            engine_phase      <= ~engine_phase;
            demod_select      <= ~demod_select;
            accumulate_select <= ~accumulate_select;
        end
    end

    // slot issue, four coils per phasor word
    reg        issue_busy;
    reg  [1:0] issue_next;

    wire word_accepted = word_valid && sweep_done;

    assign issue_valid = word_accepted || issue_busy;
    assign issue_coil  = issue_busy ? issue_next : 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_busy <= 1'b0;
            issue_next <= 2'd0;
        end else if (issue_valid) begin
            issue_busy <= issue_coil != 2'd3;
            issue_next <= issue_coil + 2'd1;
        end
    end

    wire issue_capture = word_tone == history_tone && !history_freeze;

    // rebuild phasor and step of the last two tones, by tone parity
    reg  [15:0] held_rebuild_re [0:1];
    reg  [15:0] held_rebuild_im [0:1];
    reg  [3:0]  held_step       [0:1];

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (parity = 0; parity < 2; parity = parity + 1) begin
                held_rebuild_re[parity] <= 16'd0;
                held_rebuild_im[parity] <= 16'd0;
                held_step[parity]       <= 4'd0;
            end
        end else if (word_accepted) begin
            held_rebuild_re[word_tone[0]] <= word_rebuild_re;
            held_rebuild_im[word_tone[0]] <= word_rebuild_im;
            held_step[word_tone[0]]       <= word_step;
        end
    end

    // slot pipeline, stage n holds the slot n cycles after its issue
    reg  [8:1] slot_valid;
    reg  [1:0] slot_coil    [1:8];
    reg  [3:0] slot_tone    [1:5];
    reg        slot_notch   [1:8];
    reg        slot_capture [1:5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 8'd0;
        end else begin
            slot_valid <= {slot_valid[7:1], issue_valid};
        end
    end

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (stage = 1; stage <= 8; stage = stage + 1) begin
                slot_coil[stage]  <= 2'd0;
                slot_notch[stage] <= 1'b0;
            end
            for (stage = 1; stage <= 5; stage = stage + 1) begin
                slot_tone[stage]    <= 4'd0;
                slot_capture[stage] <= 1'b0;
            end
        end else begin
            slot_coil[1]    <= issue_coil;
            slot_notch[1]   <= word_notch;
            slot_tone[1]    <= word_tone;
            slot_capture[1] <= issue_capture;
            for (stage = 2; stage <= 8; stage = stage + 1) begin
                slot_coil[stage]  <= slot_coil[stage - 1];
                slot_notch[stage] <= slot_notch[stage - 1];
            end
            for (stage = 2; stage <= 5; stage = stage + 1) begin
                slot_tone[stage]    <= slot_tone[stage - 1];
                slot_capture[stage] <= slot_capture[stage - 1];
            end
        end
    end

    // state RAM ports, read at issue and written back after the update
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable   <= 1'b0;
            read_address  <= 8'd0;
            write_enable  <= 1'b0;
            write_address <= 8'd0;
        end else begin
            read_enable  <= issue_valid;
            read_address <= {2'd0, word_tone, issue_coil};
            if (!sweep_done) begin
                write_enable  <= 1'b1;
                write_address <= sweep_address;
            end else begin
                write_enable  <= slot_valid[4];
                write_address <= {2'd0, slot_tone[4], slot_coil[4]};
            end
        end
    end

    // stage outputs
    assign update_step      = held_step[slot_tone[3][0]];
    assign update_notch     = slot_notch[3];
    assign rebuild_valid    = slot_valid[5];
    assign rebuild_coil     = slot_coil[5];
    assign rebuild_tone     = slot_tone[5];
    assign rebuild_re       = held_rebuild_re[slot_tone[5][0]];
    assign rebuild_im       = held_rebuild_im[slot_tone[5][0]];
    assign capture_valid    = slot_valid[5] && slot_capture[5];
    assign accumulate_valid = slot_valid[8] && slot_notch[8];
    assign accumulate_coil  = slot_coil[8];

    // phasor word order
    // Words must come every fourth cycle in tone order from the frame start,
    // which the fixed completion time depends on.
    always @(posedge clk) begin
        if (rst_n) begin
            if (word_valid) begin
                assert (sweep_done);
                assert (!issue_busy);
                if (frame_start) begin
                    assert (word_tone == 4'd0);
                end else begin
                    assert (frame_active && frame_cycle[1:0] == 2'd0 && frame_cycle[5:2] == word_tone);
                end
            end
            if (frame_start) begin
                assert (sweep_done);
                assert (!frame_active);
            end
        end
    end

endmodule
