module nbt_top (
    input  wire         core_clk,
    input  wire         axi_clk,
    input  wire         core_rst_n,
    input  wire         axi_rst_n,

    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    output wire         s_axis_tready,

    output wire [127:0] m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    input  wire         m_axis_tready,

    input  wire [15:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [15:0]  s_axi_araddr,
    input  wire [2:0]   s_axi_arprot,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [12:0]  scan_in,
    output wire [12:0]  scan_out
);

    // resets
    wire core_reset_n;
    wire core_reset_sync_n;
    wire core_handshake_reset_n;
    wire axi_reset_n;
    wire axi_reset_sync_n;
    wire axi_handshake_reset_n;

    nbt_reset_control u_reset_control (
        .core_clk               (core_clk),
        .axi_clk                (axi_clk),
        .core_rst_n             (core_rst_n),
        .axi_rst_n              (axi_rst_n),
        .test_mode              (test_mode),
        .core_reset_n           (core_reset_n),
        .core_reset_sync_n      (core_reset_sync_n),
        .core_handshake_reset_n (core_handshake_reset_n),
        .axi_reset_n            (axi_reset_n),
        .axi_reset_sync_n       (axi_reset_sync_n),
        .axi_handshake_reset_n  (axi_handshake_reset_n)
    );

    // registers
    wire [15:0]  tone_enable;
    wire [15:0]  notch_enable;
    wire [31:0]  loop_gain;
    wire [19:0]  lock_threshold;
    wire [3:0]   history_tone;
    wire [63:0]  step_shift;
    wire [511:0] nominal_frequency;
    wire         core_ready;
    wire         core_request_valid;
    wire         core_request_write;
    wire [15:0]  core_request_address;
    wire [31:0]  core_request_data;
    wire         core_response_valid;
    wire [31:0]  core_response_data;

    nbt_register_block u_register_block (
        .axi_clk                (axi_clk),
        .axi_reset_n            (axi_reset_n),
        .axi_reset_sync_n       (axi_reset_sync_n),
        .axi_handshake_reset_n  (axi_handshake_reset_n),
        .core_clk               (core_clk),
        .core_reset_n           (core_reset_n),
        .core_reset_sync_n      (core_reset_sync_n),
        .core_handshake_reset_n (core_handshake_reset_n),
        .test_mode              (test_mode),
        .s_axi_awaddr           (s_axi_awaddr),
        .s_axi_awprot           (s_axi_awprot),
        .s_axi_awvalid          (s_axi_awvalid),
        .s_axi_awready          (s_axi_awready),
        .s_axi_wdata            (s_axi_wdata),
        .s_axi_wstrb            (s_axi_wstrb),
        .s_axi_wvalid           (s_axi_wvalid),
        .s_axi_wready           (s_axi_wready),
        .s_axi_bresp            (s_axi_bresp),
        .s_axi_bvalid           (s_axi_bvalid),
        .s_axi_bready           (s_axi_bready),
        .s_axi_araddr           (s_axi_araddr),
        .s_axi_arprot           (s_axi_arprot),
        .s_axi_arvalid          (s_axi_arvalid),
        .s_axi_arready          (s_axi_arready),
        .s_axi_rdata            (s_axi_rdata),
        .s_axi_rresp            (s_axi_rresp),
        .s_axi_rvalid           (s_axi_rvalid),
        .s_axi_rready           (s_axi_rready),
        .tone_enable            (tone_enable),
        .notch_enable           (notch_enable),
        .loop_gain              (loop_gain),
        .lock_threshold         (lock_threshold),
        .history_tone           (history_tone),
        .step_shift             (step_shift),
        .nominal_frequency      (nominal_frequency),
        .core_ready             (core_ready),
        .core_request_valid     (core_request_valid),
        .core_request_write     (core_request_write),
        .core_request_address   (core_request_address),
        .core_request_data      (core_request_data),
        .core_response_valid    (core_response_valid),
        .core_response_data     (core_response_data)
    );

    // Only the four shift fields of LOOP_GAIN are used. The top's own scan
    // chains are stitched in layout, so its scan inputs end here.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] unused_gain_bits = {loop_gain[31:29], loop_gain[23:21], loop_gain[15:13], loop_gain[7:5]};
    wire [4:0]  unused_scan_in = scan_in[12:8];
    wire [1:0]  unused_request_address = core_request_address[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // initialization sweep
    wire       sweep_active;
    wire [7:0] sweep_address;
    wire       sweep_done;
    wire       core_running;
    wire [3:0] config_ready;

    nbt_init_sweep u_init_sweep (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .reset_sync_n  (core_reset_sync_n),
        .groups_ready  (config_ready),
        .sweep_active  (sweep_active),
        .sweep_address (sweep_address),
        .sweep_done    (sweep_done),
        .core_running  (core_running),
        .core_ready    (core_ready)
    );

    // stream input
    wire         slot_open;
    wire         frame_taken;
    wire         frame_ready;
    wire         beat_left;
    wire         beat_left_parity;
    wire [2:0]   residuals_back;
    wire [3:0]   sample_valid;
    wire [127:0] sample_data;
    wire         sample_parity;
    wire         sample_last;
    wire         short_frame_seen;
    wire         missing_last_seen;

    nbt_stream_input u_stream_input (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .core_running      (core_running),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tready     (s_axis_tready),
        .slot_open         (slot_open),
        .frame_taken       (frame_taken),
        .frame_ready       (frame_ready),
        .beat_left         (beat_left),
        .beat_left_parity  (beat_left_parity),
        .residuals_back    (residuals_back),
        .sample_valid      (sample_valid),
        .sample_data       (sample_data),
        .sample_parity     (sample_parity),
        .sample_last       (sample_last),
        .short_frame_seen  (short_frame_seen),
        .missing_last_seen (missing_last_seen)
    );

    // frame sequencer
    wire        phasor_flush;
    wire [3:0]  phasor_flush_tone;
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
    wire [3:0]  config_tone;
    wire [19:0] config_shifts;
    wire [19:0] config_threshold;
    wire [3:0]  config_history;
    wire        loop_active;
    wire [31:0] frame_count;

    nbt_frame_sequencer u_frame_sequencer (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .reset_sync_n        (core_reset_sync_n),
        .sweep_done          (sweep_done),
        .frame_ready         (frame_ready),
        .frame_taken         (frame_taken),
        .slot_open           (slot_open),
        .phasor_flush        (phasor_flush),
        .phasor_flush_tone   (phasor_flush_tone),
        .tone_enable         (tone_enable),
        .notch_enable        (notch_enable),
        .loop_shifts         ({loop_gain[28:24], loop_gain[20:16], loop_gain[12:8], loop_gain[4:0]}),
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
        .loop_tone           (config_tone),
        .loop_tone_gain      (config_shifts),
        .loop_tone_threshold (config_threshold),
        .loop_tone_history   (config_history),
        .loop_active         (loop_active),
        .frame_count         (frame_count)
    );

    // phasor generator
    wire        phasor_phase_read_enable;
    wire        phasor_frequency_read_enable;
    wire [7:0]  phasor_read_address;
    wire [31:0] phasor_phase_data;
    wire [31:0] phasor_frequency_data;
    wire        phasor_valid;
    wire        phasor_frame_start;
    wire [3:0]  phasor_tone;
    wire [15:0] phasor_demod_re;
    wire [15:0] phasor_demod_im;
    wire [15:0] phasor_rebuild_re;
    wire [15:0] phasor_rebuild_im;
    wire [3:0]  phasor_step;
    wire        phasor_notch_enable;

    nbt_phasor_generator u_phasor_generator (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .test_mode           (test_mode),
        .advance             (phasor_advance),
        .read_request        (phasor_read),
        .read_tone           (phasor_read_tone),
        .phase               (phasor_phase),
        .phase_read_enable     (phasor_phase_read_enable),
        .frequency_read_enable (phasor_frequency_read_enable),
        .read_address        (phasor_read_address),
        .phase_data          (phasor_phase_data),
        .frequency_data      (phasor_frequency_data),
        .word_send           (word_send),
        .word_frame_start    (word_frame_start),
        .word_tone           (word_tone),
        .word_enable         (word_enable),
        .word_step           (word_step),
        .word_notch_enable   (word_notch_enable),
        .phasor_valid        (phasor_valid),
        .phasor_frame_start  (phasor_frame_start),
        .phasor_tone         (phasor_tone),
        .phasor_demod_re     (phasor_demod_re),
        .phasor_demod_im     (phasor_demod_im),
        .phasor_rebuild_re   (phasor_rebuild_re),
        .phasor_rebuild_im   (phasor_rebuild_im),
        .phasor_step         (phasor_step),
        .phasor_notch_enable (phasor_notch_enable)
    );

    // coil groups
    wire [3:0]   residual_valid;
    wire [511:0] residual_data;
    wire [3:0]   gather_valid;
    wire [7:0]   gather_coil;
    wire [15:0]  gather_tone;
    wire [95:0]  gather_error;
    wire [63:0]  gather_magnitude;
    wire [3:0]   config_valid;
    wire         config_write;
    wire [9:0]   config_address;
    wire [31:0]  config_write_data;
    wire [3:0]   config_read_valid;
    wire [127:0] config_read_data;

    nbt_coil_group u_coil_group_0 (
        .core_clk            (core_clk),
        .rst_n               (core_reset_n),
        .sample_valid        (sample_valid[0]),
        .sample_data         (sample_data),
        .residual_valid      (residual_valid[0]),
        .residual_data       (residual_data[127:0]),
        .phasor_valid        (phasor_valid),
        .phasor_frame_start  (phasor_frame_start),
        .phasor_tone         (phasor_tone),
        .phasor_demod_re     (phasor_demod_re),
        .phasor_demod_im     (phasor_demod_im),
        .phasor_rebuild_re   (phasor_rebuild_re),
        .phasor_rebuild_im   (phasor_rebuild_im),
        .phasor_step         (phasor_step),
        .phasor_notch_enable (phasor_notch_enable),
        .gather_valid        (gather_valid[0]),
        .gather_coil         (gather_coil[1:0]),
        .gather_tone         (gather_tone[3:0]),
        .gather_error        (gather_error[23:0]),
        .gather_magnitude    (gather_magnitude[15:0]),
        .config_valid        (config_valid[0]),
        .config_write        (config_write),
        .config_address      (config_address),
        .config_write_data   (config_write_data),
        .config_ready        (config_ready[0]),
        .config_read_valid   (config_read_valid[0]),
        .config_read_data    (config_read_data[31:0]),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (scan_in[1:0]),
        .scan_out            (scan_out[1:0])
    );

    nbt_coil_group u_coil_group_1 (
        .core_clk            (core_clk),
        .rst_n               (core_reset_n),
        .sample_valid        (sample_valid[1]),
        .sample_data         (sample_data),
        .residual_valid      (residual_valid[1]),
        .residual_data       (residual_data[255:128]),
        .phasor_valid        (phasor_valid),
        .phasor_frame_start  (phasor_frame_start),
        .phasor_tone         (phasor_tone),
        .phasor_demod_re     (phasor_demod_re),
        .phasor_demod_im     (phasor_demod_im),
        .phasor_rebuild_re   (phasor_rebuild_re),
        .phasor_rebuild_im   (phasor_rebuild_im),
        .phasor_step         (phasor_step),
        .phasor_notch_enable (phasor_notch_enable),
        .gather_valid        (gather_valid[1]),
        .gather_coil         (gather_coil[3:2]),
        .gather_tone         (gather_tone[7:4]),
        .gather_error        (gather_error[47:24]),
        .gather_magnitude    (gather_magnitude[31:16]),
        .config_valid        (config_valid[1]),
        .config_write        (config_write),
        .config_address      (config_address),
        .config_write_data   (config_write_data),
        .config_ready        (config_ready[1]),
        .config_read_valid   (config_read_valid[1]),
        .config_read_data    (config_read_data[63:32]),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (scan_in[3:2]),
        .scan_out            (scan_out[3:2])
    );

    nbt_coil_group u_coil_group_2 (
        .core_clk            (core_clk),
        .rst_n               (core_reset_n),
        .sample_valid        (sample_valid[2]),
        .sample_data         (sample_data),
        .residual_valid      (residual_valid[2]),
        .residual_data       (residual_data[383:256]),
        .phasor_valid        (phasor_valid),
        .phasor_frame_start  (phasor_frame_start),
        .phasor_tone         (phasor_tone),
        .phasor_demod_re     (phasor_demod_re),
        .phasor_demod_im     (phasor_demod_im),
        .phasor_rebuild_re   (phasor_rebuild_re),
        .phasor_rebuild_im   (phasor_rebuild_im),
        .phasor_step         (phasor_step),
        .phasor_notch_enable (phasor_notch_enable),
        .gather_valid        (gather_valid[2]),
        .gather_coil         (gather_coil[5:4]),
        .gather_tone         (gather_tone[11:8]),
        .gather_error        (gather_error[71:48]),
        .gather_magnitude    (gather_magnitude[47:32]),
        .config_valid        (config_valid[2]),
        .config_write        (config_write),
        .config_address      (config_address),
        .config_write_data   (config_write_data),
        .config_ready        (config_ready[2]),
        .config_read_valid   (config_read_valid[2]),
        .config_read_data    (config_read_data[95:64]),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (scan_in[5:4]),
        .scan_out            (scan_out[5:4])
    );

    nbt_coil_group u_coil_group_3 (
        .core_clk            (core_clk),
        .rst_n               (core_reset_n),
        .sample_valid        (sample_valid[3]),
        .sample_data         (sample_data),
        .residual_valid      (residual_valid[3]),
        .residual_data       (residual_data[511:384]),
        .phasor_valid        (phasor_valid),
        .phasor_frame_start  (phasor_frame_start),
        .phasor_tone         (phasor_tone),
        .phasor_demod_re     (phasor_demod_re),
        .phasor_demod_im     (phasor_demod_im),
        .phasor_rebuild_re   (phasor_rebuild_re),
        .phasor_rebuild_im   (phasor_rebuild_im),
        .phasor_step         (phasor_step),
        .phasor_notch_enable (phasor_notch_enable),
        .gather_valid        (gather_valid[3]),
        .gather_coil         (gather_coil[7:6]),
        .gather_tone         (gather_tone[15:12]),
        .gather_error        (gather_error[95:72]),
        .gather_magnitude    (gather_magnitude[63:48]),
        .config_valid        (config_valid[3]),
        .config_write        (config_write),
        .config_address      (config_address),
        .config_write_data   (config_write_data),
        .config_ready        (config_ready[3]),
        .config_read_valid   (config_read_valid[3]),
        .config_read_data    (config_read_data[127:96]),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .scan_in             (scan_in[7:6]),
        .scan_out            (scan_out[7:6])
    );

    assign scan_out[12:8] = 5'd0;

    // loop clock, open while any tone is tracked or a register request waits
    wire loop_clock_enable;
    wire loop_clk;
    wire request_open;
    wire loop_access_busy;
    wire loop_ports_active;

    assign loop_clock_enable = loop_active | sweep_active | core_request_valid | request_open
                             | loop_access_busy | loop_ports_active;

    nbt_clock_gate u_loop_clock_gate (
        .clk       (core_clk),
        .enable    (loop_clock_enable),
        .test_mode (test_mode),
        .gated_clk (loop_clk)
    );

    // loop combiner and filter
    wire        loop_read_request;
    wire [3:0]  loop_read_tone;
    wire        error_valid;
    wire [23:0] error;
    wire        error_lock;
    wire [3:0]  error_tone;
    wire [19:0] error_shifts;
    wire        error_history;
    wire [31:0] loop_phase;
    wire [31:0] loop_frequency;
    wire [31:0] loop_drift;
    wire [23:0] loop_error;
    wire        write_valid;
    wire [3:0]  write_tone;
    wire        write_lock;
    wire [31:0] write_phase;
    wire [31:0] write_frequency;
    wire [31:0] write_drift;
    wire [23:0] write_error;
    wire        write_history;

    nbt_loop_combiner u_loop_combiner (
        .clk              (loop_clk),
        .rst_n            (core_reset_n),
        .gather_valid     (gather_valid),
        .gather_coil      (gather_coil),
        .gather_tone      (gather_tone),
        .gather_error     (gather_error),
        .gather_magnitude (gather_magnitude),
        .read_request     (loop_read_request),
        .read_tone        (loop_read_tone),
        .config_tone      (config_tone),
        .config_shifts    (config_shifts),
        .config_threshold (config_threshold),
        .config_history   (config_history),
        .error_valid      (error_valid),
        .error            (error),
        .error_lock       (error_lock),
        .error_tone       (error_tone),
        .error_shifts     (error_shifts),
        .error_history    (error_history)
    );

    nbt_loop_filter u_loop_filter (
        .clk             (loop_clk),
        .rst_n           (core_reset_n),
        .error_valid     (error_valid),
        .error           (error),
        .error_lock      (error_lock),
        .error_tone      (error_tone),
        .error_shifts    (error_shifts),
        .error_history   (error_history),
        .old_phase       (loop_phase),
        .old_frequency   (loop_frequency),
        .old_drift       (loop_drift),
        .old_error       (loop_error),
        .write_valid     (write_valid),
        .write_tone      (write_tone),
        .write_lock      (write_lock),
        .write_phase     (write_phase),
        .write_frequency (write_frequency),
        .write_drift     (write_drift),
        .write_error     (write_error),
        .write_history   (write_history)
    );

    // loop RAMs
    wire        phase_enable;
    wire        phase_write;
    wire [7:0]  phase_address;
    wire [31:0] phase_data;
    wire [31:0] phase_read_data;
    wire        frequency_enable;
    wire        frequency_write;
    wire [7:0]  frequency_address;
    wire [31:0] frequency_data;
    wire [31:0] frequency_read_data;
    wire        drift_enable;
    wire        drift_write;
    wire [7:0]  drift_address;
    wire [31:0] drift_data;
    wire [31:0] drift_read_data;
    wire        error_enable;
    wire        error_write;
    wire [7:0]  error_address;
    wire [31:0] error_data;
    wire [31:0] error_read_data;
    wire        loop_access_start;
    wire [1:0]  loop_access_kind;
    wire [3:0]  loop_access_tone;
    wire        loop_access_done;
    wire [31:0] loop_access_data;

    nbt_loop_memory u_loop_memory (
        .gated_clk            (loop_clk),
        .rst_n                (core_reset_n),
        .reset_sync_n         (core_reset_sync_n),
        .sweep_active         (sweep_active),
        .sweep_address        (sweep_address),
        .nominal_frequency    (nominal_frequency),
        .phasor_read_request  (phasor_read),
        .phasor_read_tone     (phasor_read_tone),
        .phasor_read_current  (phasor_phase[0]),
        .loop_last_valid      (error_valid),
        .loop_last_tone       (error_tone),
        .loop_read_request    (loop_read_request),
        .loop_read_tone       (loop_read_tone),
        .loop_phase           (loop_phase),
        .loop_frequency       (loop_frequency),
        .loop_drift           (loop_drift),
        .loop_error           (loop_error),
        .loop_write_valid     (write_valid),
        .loop_write_tone      (write_tone),
        .loop_write_lock      (write_lock),
        .loop_write_phase     (write_phase),
        .loop_write_frequency (write_frequency),
        .loop_write_drift     (write_drift),
        .loop_write_error     (write_error),
        .access_start         (loop_access_start),
        .access_write         (core_request_write),
        .access_kind          (loop_access_kind),
        .access_tone          (loop_access_tone),
        .access_data          (core_request_data),
        .access_done          (loop_access_done),
        .access_read_data     (loop_access_data),
        .access_busy          (loop_access_busy),
        .phasor_flush         (phasor_flush),
        .phasor_flush_tone    (phasor_flush_tone),
        .ports_active         (loop_ports_active),
        .phase_enable         (phase_enable),
        .phase_write          (phase_write),
        .phase_address        (phase_address),
        .phase_data           (phase_data),
        .phase_read_data      (phase_read_data),
        .frequency_enable     (frequency_enable),
        .frequency_write      (frequency_write),
        .frequency_address    (frequency_address),
        .frequency_data       (frequency_data),
        .frequency_read_data  (frequency_read_data),
        .drift_enable         (drift_enable),
        .drift_write          (drift_write),
        .drift_address        (drift_address),
        .drift_data           (drift_data),
        .drift_read_data      (drift_read_data),
        .error_enable         (error_enable),
        .error_write          (error_write),
        .error_address        (error_address),
        .error_data           (error_data),
        .error_read_data      (error_read_data[23:0])
    );

    // Port A of the phase and frequency RAMs belongs to the phasor
    // generator. The loop, the registers and the sweep use port B, and the
    // integrator RAM keeps LAST_ERROR on port A so that both words of a tone
    // are read and written in one cycle.
    nbt_ram_2p_256x32 u_phase_ram (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .a_enable     (phasor_phase_read_enable),
        .a_write      (1'b0),
        .a_address    (phasor_read_address),
        .a_write_data (32'd0),
        .a_read_data  (phasor_phase_data),
        .b_enable     (phase_enable),
        .b_write      (phase_write),
        .b_address    (phase_address),
        .b_write_data (phase_data),
        .b_read_data  (phase_read_data)
    );

    nbt_ram_2p_256x32 u_frequency_ram (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .a_enable     (phasor_frequency_read_enable),
        .a_write      (1'b0),
        .a_address    (phasor_read_address),
        .a_write_data (32'd0),
        .a_read_data  (phasor_frequency_data),
        .b_enable     (frequency_enable),
        .b_write      (frequency_write),
        .b_address    (frequency_address),
        .b_write_data (frequency_data),
        .b_read_data  (frequency_read_data)
    );

    nbt_ram_2p_256x32 u_integrator_ram (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .a_enable     (error_enable),
        .a_write      (error_write),
        .a_address    (error_address),
        .a_write_data (error_data),
        .a_read_data  (error_read_data),
        .b_enable     (drift_enable),
        .b_write      (drift_write),
        .b_address    (drift_address),
        .b_write_data (drift_data),
        .b_read_data  (drift_read_data)
    );

    // the loop reads LAST_ERROR as a 24-bit number
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] unused_error_bits = error_read_data[31:24];
    /* verilator lint_on UNUSEDSIGNAL */

    // frequency history
    wire        history_access_start;
    wire [7:0]  history_access_entry;
    wire        history_access_half;
    wire        history_access_done;
    wire [31:0] history_access_data;
    wire [7:0]  history_pointer;
    wire        history_enable;
    wire        history_write;
    wire [7:0]  history_address;
    wire [63:0] history_write_data;
    wire [63:0] history_read_data;

    nbt_frequency_history u_history (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .reset_sync_n      (core_reset_sync_n),
        .test_mode         (test_mode),
        .sweep_active      (sweep_active),
        .sweep_address     (sweep_address),
        .capture_valid     (write_valid & write_history),
        .capture_frequency (write_frequency),
        .capture_error     (write_error),
        .access_start      (history_access_start),
        .access_entry      (history_access_entry),
        .access_half       (history_access_half),
        .access_done       (history_access_done),
        .access_read_data  (history_access_data),
        .pointer           (history_pointer),
        .ram_enable        (history_enable),
        .ram_write         (history_write),
        .ram_address       (history_address),
        .ram_write_data    (history_write_data),
        .ram_read_data     (history_read_data)
    );

    nbt_ram_1p_256x64 u_frequency_history (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .enable     (history_enable),
        .write      (history_write),
        .address    (history_address),
        .write_data (history_write_data),
        .read_data  (history_read_data)
    );

    // core-side registers
    nbt_core_registers u_core_registers (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .reset_sync_n      (core_reset_sync_n),
        .request_valid     (core_request_valid),
        .request_write     (core_request_write),
        .request_address   (core_request_address[15:2]),
        .request_data      (core_request_data),
        .response_valid    (core_response_valid),
        .response_data     (core_response_data),
        .request_open      (request_open),
        .loop_start        (loop_access_start),
        .loop_kind         (loop_access_kind),
        .loop_tone         (loop_access_tone),
        .loop_done         (loop_access_done),
        .loop_read_data    (loop_access_data),
        .history_start     (history_access_start),
        .history_entry     (history_access_entry),
        .history_half      (history_access_half),
        .history_done      (history_access_done),
        .history_read_data (history_access_data),
        .history_pointer   (history_pointer),
        .frame_count       (frame_count),
        .short_frame_seen  (short_frame_seen),
        .missing_last_seen (missing_last_seen),
        .config_valid      (config_valid),
        .config_write      (config_write),
        .config_address    (config_address),
        .config_write_data (config_write_data),
        .config_ready      (config_ready),
        .config_read_valid (config_read_valid),
        .config_read_data  (config_read_data)
    );

    // stream output
    nbt_stream_output u_stream_output (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .test_mode      (test_mode),
        .sample_valid   (sample_valid),
        .sample_parity  (sample_parity),
        .sample_last    (sample_last),
        .residual_valid (residual_valid),
        .residual_data  (residual_data),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .beat_left        (beat_left),
        .beat_left_parity (beat_left_parity),
        .residuals_back   (residuals_back)
    );

endmodule
