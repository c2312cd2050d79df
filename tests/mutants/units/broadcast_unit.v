module nbt_broadcast_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_sync_n,
    input  wire        test_mode,
    input  wire [3:0]  groups_ready,
    input  wire        frame_ready,
    input  wire        phasor_flush,
    input  wire [3:0]  phasor_flush_tone,
    input  wire [15:0] tone_enable,
    input  wire [15:0] notch_enable,
    input  wire [19:0] loop_shifts,
    input  wire [19:0] lock_threshold,
    input  wire [3:0]  history_tone,
    input  wire [63:0] step_shift,
    input  wire [3:0]  loop_tone,
    input  wire [31:0] phase_data,
    input  wire [31:0] frequency_data,
    output wire        phasor_valid,
    output wire        phasor_frame_start,
    output wire [3:0]  phasor_tone,
    output wire [3:0]  phasor_step
);

    wire        sweep_active;
    wire [7:0]  sweep_address;
    wire        sweep_done;
    wire        core_running;
    wire        core_ready;
    wire        phasor_advance;
    wire        phasor_read;
    wire [3:0]  phasor_read_tone;
    wire [1:0]  phasor_phase;
    wire        word_send;
    wire        word_frame_start;
    wire [3:0]  word_tone;
    wire        word_enable;
    wire [3:0]  word_step;
    wire        word_notch_enable;
    wire        frame_taken;
    wire        slot_open;
    wire [19:0] loop_tone_gain;
    wire [19:0] loop_tone_threshold;
    wire [3:0]  loop_tone_history;
    wire        loop_active;
    wire [31:0] frame_count;
    wire        phase_read_enable;
    wire        frequency_read_enable;
    wire [7:0]  read_address;
    wire [15:0] phasor_demod_re;
    wire [15:0] phasor_demod_im;
    wire [15:0] phasor_rebuild_re;
    wire [15:0] phasor_rebuild_im;
    wire        phasor_notch_enable;

    nbt_init_sweep u_init_sweep (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset_sync_n  (reset_sync_n),
        .groups_ready  (groups_ready),
        .sweep_active  (sweep_active),
        .sweep_address (sweep_address),
        .sweep_done    (sweep_done),
        .core_running  (core_running),
        .core_ready    (core_ready)
    );

    nbt_frame_sequencer u_frame_sequencer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .reset_sync_n        (reset_sync_n),
        .sweep_done          (sweep_done),
        .frame_ready         (frame_ready),
        .frame_taken         (frame_taken),
        .slot_open           (slot_open),
        .phasor_flush        (phasor_flush),
        .phasor_flush_tone   (phasor_flush_tone),
        .tone_enable         (tone_enable),
        .notch_enable        (notch_enable),
        .loop_shifts         (loop_shifts),
        .lock_threshold      (lock_threshold),
        .history_tone        (history_tone),
        .step_shift          (step_shift),
        .phasor_advance      (phasor_advance),
        .phasor_read         (phasor_read),
        .phasor_read_tone    (phasor_read_tone),
        .phasor_phase        (phasor_phase),
        .word_send           (word_send),
        .word_frame_start    (word_frame_start),
        .word_tone           (word_tone),
        .word_enable         (word_enable),
        .word_step           (word_step),
        .word_notch_enable   (word_notch_enable),
        .loop_tone           (loop_tone),
        .loop_tone_gain      (loop_tone_gain),
        .loop_tone_threshold (loop_tone_threshold),
        .loop_tone_history   (loop_tone_history),
        .loop_active         (loop_active),
        .frame_count         (frame_count)
    );

    nbt_phasor_generator u_phasor_generator (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_mode             (test_mode),
        .advance               (phasor_advance),
        .read_request          (phasor_read),
        .read_tone             (phasor_read_tone),
        .phase                 (phasor_phase),
        .phase_read_enable     (phase_read_enable),
        .frequency_read_enable (frequency_read_enable),
        .read_address          (read_address),
        .phase_data            (phase_data),
        .frequency_data        (frequency_data),
        .word_send             (word_send),
        .word_frame_start      (word_frame_start),
        .word_tone             (word_tone),
        .word_enable           (word_enable),
        .word_step             (word_step),
        .word_notch_enable     (word_notch_enable),
        .phasor_valid          (phasor_valid),
        .phasor_frame_start    (phasor_frame_start),
        .phasor_tone           (phasor_tone),
        .phasor_demod_re       (phasor_demod_re),
        .phasor_demod_im       (phasor_demod_im),
        .phasor_rebuild_re     (phasor_rebuild_re),
        .phasor_rebuild_im     (phasor_rebuild_im),
        .phasor_step           (phasor_step),
        .phasor_notch_enable   (phasor_notch_enable)
    );

endmodule
