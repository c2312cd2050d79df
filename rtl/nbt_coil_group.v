module nbt_coil_group #(
    parameter integer ENGINES = 2
) (
    input  wire         core_clk,
    input  wire         rst_n,

    input  wire         sample_valid,
    input  wire [127:0] sample_data,

    output wire         residual_valid,
    output wire [127:0] residual_data,

    input  wire         phasor_valid,
    input  wire         phasor_frame_start,
    input  wire [3:0]   phasor_tone,
    input  wire [15:0]  phasor_demod_re,
    input  wire [15:0]  phasor_demod_im,
    input  wire [15:0]  phasor_rebuild_re,
    input  wire [15:0]  phasor_rebuild_im,
    input  wire [3:0]   phasor_step,
    input  wire         phasor_notch_enable,

    output wire         gather_valid,
    output wire [1:0]   gather_coil,
    output wire [3:0]   gather_tone,
    output wire [23:0]  gather_error,
    output wire [15:0]  gather_magnitude,

    input  wire         config_valid,
    input  wire         config_write,
    input  wire [9:0]   config_address,
    input  wire [31:0]  config_write_data,
    output wire         config_ready,
    output wire         config_read_valid,
    output wire [31:0]  config_read_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    // Two engines exactly feed the four state RAM port accesses of one update
    // per cycle, and one engine misses the latency limit.
    generate
        if (ENGINES != 2) begin : engines_check
            nbt_coil_group_supports_only_two_engines u_engines_check ();
        end
    endgenerate

    // chains are stitched in layout
    assign scan_out = 2'b00;

    wire unused_scan = scan_en ^ scan_in[0] ^ scan_in[1];

    // input registers
    reg          sample_valid_pin;
    reg  [127:0] arrival_data;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid_pin <= 1'b0;
            arrival_data     <= 128'd0;
        end else begin
            sample_valid_pin <= sample_valid;
            if (sample_valid) begin
                arrival_data <= sample_data;
            end
        end
    end

    reg          word_valid;
    reg          word_frame_start;
    reg  [3:0]   word_tone;
    reg  [15:0]  word_demod_re;
    reg  [15:0]  word_demod_im;
    reg  [15:0]  word_rebuild_re;
    reg  [15:0]  word_rebuild_im;
    reg  [3:0]   word_step;
    reg          word_notch;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid       <= 1'b0;
            word_frame_start <= 1'b0;
            word_tone        <= 4'd0;
            word_demod_re    <= 16'd0;
            word_demod_im    <= 16'd0;
            word_rebuild_re  <= 16'd0;
            word_rebuild_im  <= 16'd0;
            word_step        <= 4'd0;
            word_notch       <= 1'b0;
        end else begin
            word_valid       <= phasor_valid;
            word_frame_start <= phasor_frame_start;
            if (phasor_valid) begin
                word_tone       <= phasor_tone;
                word_demod_re   <= phasor_demod_re;
                word_demod_im   <= phasor_demod_im;
                word_rebuild_re <= phasor_rebuild_re;
                word_rebuild_im <= phasor_rebuild_im;
                word_step       <= phasor_step;
                word_notch      <= phasor_notch_enable;
            end
        end
    end

    // clock gates
    wire update_start;
    wire update_busy;
    wire capture_valid;
    wire update_clk;
    wire history_clk;

    nbt_clock_gate u_update_clock_gate (
        .clk       (core_clk),
        .enable    (update_start || update_busy),
        .test_mode (test_mode),
        .gated_clk (update_clk)
    );

    nbt_clock_gate u_history_clock_gate (
        .clk       (core_clk),
        .enable    (capture_valid),
        .test_mode (test_mode),
        .gated_clk (history_clk)
    );

    // schedule
    wire        sweep_done;
    wire [7:0]  sweep_address;
    wire        update_complete;
    wire        issue_valid;
    wire [1:0]  issue_coil;
    wire        read_enable;
    wire [7:0]  read_address;
    wire        write_enable;
    wire [7:0]  write_address;
    wire        engine_phase;
    wire        demod_select;
    wire        accumulate_select;
    wire [3:0]  update_step;
    wire        update_notch;
    wire        rebuild_valid;
    wire [1:0]  rebuild_coil;
    wire [3:0]  rebuild_tone;
    wire [15:0] rebuild_re;
    wire [15:0] rebuild_im;
    wire        accumulate_valid;
    wire [1:0]  accumulate_coil;
    wire [3:0]  capture_tone;
    wire        capture_freeze;

    nbt_slot_sequencer u_sequencer (
        .clk               (core_clk),
        .update_clk        (update_clk),
        .rst_n             (rst_n),
        .word_valid        (word_valid),
        .frame_start       (word_frame_start),
        .word_tone         (word_tone),
        .word_step         (word_step),
        .word_notch        (word_notch),
        .word_rebuild_re   (word_rebuild_re),
        .word_rebuild_im   (word_rebuild_im),
        .history_tone      (capture_tone),
        .history_freeze    (capture_freeze),
        .sweep_done        (sweep_done),
        .sweep_address     (sweep_address),
        .update_start      (update_start),
        .update_complete   (update_complete),
        .issue_valid       (issue_valid),
        .issue_coil        (issue_coil),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .engine_phase      (engine_phase),
        .demod_select      (demod_select),
        .accumulate_select (accumulate_select),
        .update_step       (update_step),
        .update_notch      (update_notch),
        .rebuild_valid     (rebuild_valid),
        .rebuild_coil      (rebuild_coil),
        .rebuild_tone      (rebuild_tone),
        .rebuild_re        (rebuild_re),
        .rebuild_im        (rebuild_im),
        .capture_valid     (capture_valid),
        .accumulate_valid  (accumulate_valid),
        .accumulate_coil   (accumulate_coil)
    );

    // residual demodulated by the update
    // Each update demodulates the residual of the beat that the previous
    // update took. The frame start also carries tone 0, whose first slot
    // takes coil 0 straight from the taken residual while this copy is loaded.
    wire [127:0] taken_residual;
    reg  [127:0] update_data;

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_data <= 128'd0;
        end else if (update_start) begin
            update_data <= taken_residual;
        end
    end

    wire [31:0] issue_sample = update_start ? taken_residual[31:0] : update_data[32 * issue_coil +: 32];

    // amplitude state
    wire [31:0] amplitude_re;
    wire [31:0] amplitude_im;
    wire [31:0] state_re;
    wire [31:0] state_im;
    wire [31:0] unused_state_re_port_b;
    wire [31:0] unused_state_im_port_b;

    nbt_ram_2p_256x32 #(
        .B_READS (0)
    ) u_state_re (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .a_enable     (read_enable),
        .a_write      (1'b0),
        .a_address    (read_address),
        .a_write_data (32'd0),
        .a_read_data  (state_re),
        .b_enable     (write_enable),
        .b_write      (1'b1),
        .b_address    (write_address),
        .b_write_data (amplitude_re),
        .b_read_data  (unused_state_re_port_b)
    );

    nbt_ram_2p_256x32 #(
        .B_READS (0)
    ) u_state_im (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .a_enable     (read_enable),
        .a_write      (1'b0),
        .a_address    (read_address),
        .a_write_data (32'd0),
        .a_read_data  (state_im),
        .b_enable     (write_enable),
        .b_write      (1'b1),
        .b_address    (write_address),
        .b_write_data (amplitude_im),
        .b_read_data  (unused_state_im_port_b)
    );

    // tone engines
    wire [34:0] engine_re [0:1];
    wire [34:0] engine_im [0:1];

    genvar engine;
    generate
        for (engine = 0; engine < 2; engine = engine + 1) begin : engines
            nbt_tone_engine u_engine (
                .clk          (update_clk),
                .rst_n        (rst_n),
                .demod_load   (issue_valid && engine_phase == engine),
                .demod_x_re   (issue_sample[15:0]),
                .demod_x_im   (issue_sample[31:16]),
                .demod_p_re   (word_demod_re),
                .demod_p_im   (word_demod_im),
                .rebuild_load (rebuild_valid && engine_phase != engine),
                .rebuild_b_re (amplitude_re[31:14]),
                .rebuild_b_im (amplitude_im[31:14]),
                .rebuild_q_re (rebuild_re),
                .rebuild_q_im (rebuild_im),
                .result_re    (engine_re[engine]),
                .result_im    (engine_im[engine])
            );
        end
    endgenerate

    // demodulated sample at stage 3, rebuilt tone at stage 8
    wire [31:0] demod_re      = demod_select ? engine_re[0][31:0] : engine_re[1][31:0];
    wire [31:0] demod_im      = demod_select ? engine_im[0][31:0] : engine_im[1][31:0];
    wire [18:0] accumulate_re = engine_re[accumulate_select][34:16];
    wire [18:0] accumulate_im = engine_im[accumulate_select][34:16];

    nbt_amplitude_update u_update (
        .clk          (update_clk),
        .rst_n        (rst_n),
        .state_re     (state_re),
        .state_im     (state_im),
        .demod_re     (demod_re),
        .demod_im     (demod_im),
        .step         (update_step),
        .notch        (update_notch),
        .amplitude_re (amplitude_re),
        .amplitude_im (amplitude_im)
    );

    nbt_phase_detector u_detector (
        .clk              (core_clk),
        .update_clk       (update_clk),
        .rst_n            (rst_n),
        .a_re             (state_re[31:14]),
        .a_im             (state_im[31:14]),
        .u_re             (demod_re[31:14]),
        .u_im             (demod_im[31:14]),
        .slot_valid       (rebuild_valid),
        .slot_coil        (rebuild_coil),
        .slot_tone        (rebuild_tone),
        .gather_valid     (gather_valid),
        .gather_coil      (gather_coil),
        .gather_tone      (gather_tone),
        .gather_error     (gather_error),
        .gather_magnitude (gather_magnitude)
    );

    nbt_prediction u_prediction (
        .clk              (core_clk),
        .update_clk       (update_clk),
        .rst_n            (rst_n),
        .beat_valid       (sample_valid_pin),
        .beat_data        (arrival_data),
        .update_start     (update_start),
        .update_complete  (update_complete),
        .update_busy      (update_busy),
        .accumulate_valid (accumulate_valid),
        .accumulate_coil  (accumulate_coil),
        .accumulate_re    (accumulate_re),
        .accumulate_im    (accumulate_im),
        .residual_valid   (residual_valid),
        .residual_data    (residual_data),
        .taken_residual   (taken_residual)
    );

    // configuration and amplitude history
    wire        history_enable;
    wire        history_write;
    wire [7:0]  history_address;
    wire [63:0] history_write_data;
    wire [63:0] history_read_data;

    nbt_group_config u_config (
        .clk                (core_clk),
        .history_clk        (history_clk),
        .rst_n              (rst_n),
        .config_valid       (config_valid),
        .config_write       (config_write),
        .config_address     (config_address),
        .config_write_data  (config_write_data),
        .config_ready       (config_ready),
        .config_read_valid  (config_read_valid),
        .config_read_data   (config_read_data),
        .sweep_done         (sweep_done),
        .sweep_address      (sweep_address),
        .update_start       (update_start),
        .capture_tone       (capture_tone),
        .capture_freeze     (capture_freeze),
        .capture_valid      (capture_valid),
        .capture_coil       (rebuild_coil),
        .capture_re         (amplitude_re),
        .capture_im         (amplitude_im),
        .history_enable     (history_enable),
        .history_write      (history_write),
        .history_address    (history_address),
        .history_write_data (history_write_data),
        .history_read_data  (history_read_data)
    );

    // the top holds beats back until the sweep has ended
    always @(posedge core_clk) begin
        if (rst_n && sample_valid_pin) begin
            assert (sweep_done);
        end
    end

    nbt_ram_1p_256x64 u_history (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .enable     (history_enable),
        .write      (history_write),
        .address    (history_address),
        .write_data (history_write_data),
        .read_data  (history_read_data)
    );

endmodule
