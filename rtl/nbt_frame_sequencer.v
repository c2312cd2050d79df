module nbt_frame_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_sync_n,
    input  wire        sweep_done,

    input  wire        frame_ready,
    output wire        frame_taken,
    output wire        slot_open,
    input  wire        phasor_flush,
    input  wire [3:0]  phasor_flush_tone,

    input  wire [15:0] tone_enable,
    input  wire [15:0] notch_enable,
    input  wire [19:0] loop_shifts,
    input  wire [19:0] lock_threshold,
    input  wire [3:0]  history_tone,
    input  wire [63:0] step_shift,

    output wire        phasor_advance,
    output wire        phasor_read,
    output wire [3:0]  phasor_read_tone,
    output wire [1:0]  phasor_phase,

    output wire        word_send,
    output wire        word_frame_start,
    output wire [3:0]  word_tone,
    output wire        word_enable,
    output wire [3:0]  word_step,
    output wire        word_notch_enable,

    input  wire [3:0]  loop_tone,
    output wire [19:0] loop_tone_gain,
    output wire [19:0] loop_tone_threshold,
    output wire [3:0]  loop_tone_history,
    output wire        loop_active,

    output reg  [31:0] frame_count
);

    // Tone t's phasor pair reaches the end of the generator 21 cycles after
    // its first read, so the broadcast of tone 0 waits at issue count 21.
    localparam [5:0] RELEASE_COUNT = 6'd21;

    reg [5:0]  issue_count;
    reg        issue_running;
    reg        issue_pending;
    reg        flush_pending;

    reg        broadcast_active;
    reg [5:0]  broadcast_count;

    reg [15:0] update_enable;
    reg [15:0] update_notch;
    reg [63:0] update_step;

    reg [19:0] gain_copy [0:1];
    reg [19:0] threshold_copy [0:1];
    reg [3:0]  history_copy [0:1];
    reg        parity;
    reg [15:0] tone_parity;
    reg [6:0]  loop_hold_count;
    reg [1:0]  grid;

    wire at_release;
    wire release_update;
    wire stall;
    wire restart;
    wire sample_config;
    wire word_cycle;

    // Updates start only on a four-cycle grid, so the loop's reads and
    // write-backs of all updates keep distinct cycles on the loop RAM ports.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid <= 2'd0;
        end else begin
            grid <= grid + 2'd1;
        end
    end

    // issue side
    assign at_release = issue_running & issue_pending & (issue_count == RELEASE_COUNT);
    assign release_update = at_release & frame_ready & ~flush_pending & (grid == 2'd0);
    assign stall = at_release & ~release_update;

    // A register write to a tone whose theta and w the generator has already
    // read restarts the reads. The restart keeps the count's phase within the
    // tone, so pairs of the previous update that are still in the generator
    // stay aligned. During a stall the generator holds only pairs of the
    // update being restarted.
    assign restart = flush_pending & ((issue_count[1:0] == 2'd3) | stall);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_count <= 6'd0;
            issue_running <= 1'b0;
            issue_pending <= 1'b0;
            flush_pending <= 1'b0;
        end else begin
            if (!issue_running) begin
                issue_running <= sweep_done;
                issue_pending <= sweep_done;
                issue_count <= 6'd0;
            end else if (restart) begin
                issue_count <= 6'd0;
                issue_pending <= 1'b1;
            end else if (release_update) begin
                issue_count <= issue_count + 6'd1;
                issue_pending <= 1'b0;
            end else if (!stall) begin
                issue_count <= issue_count + 6'd1;
                if (issue_count == 6'd63) begin
                    issue_pending <= 1'b1;
                end
            end

            if (restart) begin
                flush_pending <= 1'b0;
            end else if (phasor_flush && issue_pending && issue_count > {phasor_flush_tone, 2'd1}) begin
                flush_pending <= 1'b1;
            end
        end
    end

    assign phasor_advance = issue_running & ~stall;
    assign phasor_read = issue_running & ~stall & ~issue_count[1];
    assign phasor_read_tone = issue_count[5:2];
    assign phasor_phase = issue_count[1:0];
    assign frame_taken = release_update;

    // broadcast side
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            broadcast_active <= 1'b0;
            broadcast_count <= 6'd0;
        end else if (release_update) begin
            assert (!broadcast_active || broadcast_count == 6'd63);
            broadcast_active <= 1'b1;
            broadcast_count <= 6'd1;
        end else if (broadcast_active) begin
            broadcast_count <= broadcast_count + 6'd1;
            if (broadcast_count == 6'd63) begin
                broadcast_active <= 1'b0;
            end
        end
    end

    assign slot_open = ~broadcast_active | (broadcast_count >= 6'd11);

    // configuration, sampled in the cycle before an update's first word
    assign sample_config = (~broadcast_active | (broadcast_count == 6'd63)) & ~release_update;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_enable <= 16'd0;
            update_notch <= 16'd0;
            update_step <= 64'd0;
            gain_copy[0] <= 20'd0;
            gain_copy[1] <= 20'd0;
            threshold_copy[0] <= 20'd0;
            threshold_copy[1] <= 20'd0;
            history_copy[0] <= 4'd0;
            history_copy[1] <= 4'd0;
        end else if (sample_config) begin
            update_enable <= tone_enable;
            update_notch <= notch_enable;
            update_step <= step_shift;
            gain_copy[~parity] <= loop_shifts;
            threshold_copy[~parity] <= lock_threshold;
            history_copy[~parity] <= history_tone;
        end
    end

    // words to the coil groups
    assign word_cycle = release_update | (broadcast_active & (broadcast_count[1:0] == 2'd0));
    assign word_send = word_cycle;
    assign word_frame_start = release_update;
    assign word_tone = release_update ? 4'd0 : broadcast_count[5:2];
    assign word_enable = update_enable[word_tone];
    assign word_notch_enable = update_notch[word_tone];
    assign word_step = update_step[4 * word_tone +: 4];

    // The loop of a tone runs after the next update may have started, so
    // each tone remembers which copy of the loop settings its update took.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
            tone_parity <= 16'd0;
        end else begin
            if (release_update) begin
                parity <= ~parity;
            end
            if (word_cycle) begin
                tone_parity[word_tone] <= release_update ? ~parity : parity;
            end
        end
    end

    assign loop_tone_gain = gain_copy[tone_parity[loop_tone]];
    assign loop_tone_threshold = threshold_copy[tone_parity[loop_tone]];
    assign loop_tone_history = history_copy[tone_parity[loop_tone]];

    // loop clock held open until the last gather word of an update is used
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_hold_count <= 7'd0;
        end else if (release_update && update_enable != 16'd0) begin
            loop_hold_count <= 7'd127;
        end else if (loop_hold_count != 7'd0) begin
            loop_hold_count <= loop_hold_count - 7'd1;
        end
    end

    assign loop_active = loop_hold_count != 7'd0;

    // updates started
    // Cleared through the data inputs, because the core-side registers
    // forward the count to the AXI domain.
    always @(posedge clk) begin
        if (!reset_sync_n) begin
            frame_count <= 32'd0;
        end else if (release_update) begin
            frame_count <= frame_count + 32'd1;
        end
    end

endmodule
