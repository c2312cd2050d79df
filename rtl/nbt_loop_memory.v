module nbt_loop_memory (
    input  wire         gated_clk,
    input  wire         rst_n,
    input  wire         reset_sync_n,

    input  wire         sweep_active,
    input  wire [7:0]   sweep_address,
    input  wire [511:0] nominal_frequency,

    input  wire         phasor_read_request,
    input  wire [3:0]   phasor_read_tone,
    input  wire         phasor_read_current,

    input  wire         loop_read_request,
    input  wire [3:0]   loop_read_tone,
    output wire [31:0]  loop_phase,
    output wire [31:0]  loop_frequency,
    output wire [31:0]  loop_drift,
    output wire [23:0]  loop_error,

    input  wire         loop_last_valid,
    input  wire [3:0]   loop_last_tone,

    input  wire         loop_write_valid,
    input  wire [3:0]   loop_write_tone,
    input  wire         loop_write_lock,
    input  wire [31:0]  loop_write_phase,
    input  wire [31:0]  loop_write_frequency,
    input  wire [31:0]  loop_write_drift,
    input  wire [23:0]  loop_write_error,

    input  wire         access_start,
    input  wire         access_write,
    input  wire [1:0]   access_kind,
    input  wire [3:0]   access_tone,
    input  wire [31:0]  access_data,
    output reg          access_done,
    output reg  [31:0]  access_read_data,
    output wire         access_busy,

    output wire         phasor_flush,
    output wire [3:0]   phasor_flush_tone,
    output wire         ports_active,

    output reg          phase_enable,
    output reg          phase_write,
    output reg  [7:0]   phase_address,
    output reg  [31:0]  phase_data,
    input  wire [31:0]  phase_read_data,
    output reg          frequency_enable,
    output reg          frequency_write,
    output reg  [7:0]   frequency_address,
    output reg  [31:0]  frequency_data,
    input  wire [31:0]  frequency_read_data,
    output reg          drift_enable,
    output reg          drift_write,
    output reg  [7:0]   drift_address,
    output reg  [31:0]  drift_data,
    input  wire [31:0]  drift_read_data,
    output reg          error_enable,
    output reg          error_write,
    output reg  [7:0]   error_address,
    output reg  [31:0]  error_data,
    input  wire [23:0]  error_read_data
);

    localparam [1:0] PHASE = 2'd0;
    localparam [1:0] FREQUENCY = 2'd1;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAITING = 2'd1;
    localparam [1:0] HELD = 2'd2;
    localparam [1:0] READING = 2'd3;

    assign loop_phase = phase_read_data;
    assign loop_frequency = frequency_read_data;
    assign loop_drift = drift_read_data;
    assign loop_error = error_read_data;

    // register access
    reg [1:0]  access_state;
    reg [1:0]  read_delay;
    reg [15:0] window;

    wire ports_free;
    wire phasor_meets;
    wire window_open;
    wire write_now;
    wire read_now;
    wire merge;
    wire read_finish;
    wire [3:0] kind_select;

    assign ports_free = ~sweep_active & ~loop_read_request & ~loop_write_valid & ~loop_last_valid;
    assign phasor_meets = phasor_read_request & phasor_read_current & (phasor_read_tone == access_tone)
                        & ((access_kind == PHASE) | (access_kind == FREQUENCY));
    assign window_open = window[access_tone] & ~(loop_write_valid & (loop_write_tone == access_tone));
    assign write_now = (access_state == WAITING) & access_write & ~window_open & ports_free & ~phasor_meets;
    assign read_now = (access_state == WAITING) & ~access_write & ports_free;
    assign merge = (access_state == HELD) & loop_write_valid & (loop_write_tone == access_tone);
    assign read_finish = (access_state == READING) & (read_delay == 2'd0);
    assign kind_select = 4'b0001 << access_kind;

    // A write to PHASE or FREQUENCY can restart the phasor reads of an
    // update that has not been broadcast yet, so that it uses the new value.
    assign phasor_flush = write_now & ~access_kind[1];
    assign phasor_flush_tone = access_tone;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= IDLE;
            read_delay <= 2'd0;
        end else begin
            case (access_state)
                IDLE: begin
                    if (access_start) begin
                        access_state <= WAITING;
                    end
                end
                WAITING: begin
                    if (access_write && window_open) begin
                        access_state <= HELD;
                    end else if (write_now) begin
                        access_state <= IDLE;
                    end else if (read_now) begin
                        access_state <= READING;
                        read_delay <= 2'd2;
                    end
                end
                HELD: begin
                    if (merge) begin
                        access_state <= IDLE;
                    end
                end
                default: begin
                    if (read_delay != 2'd0) begin
                        read_delay <= read_delay - 2'd1;
                    end else begin
                        access_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // register answer
    // Cleared through the data inputs, because the core-side registers
    // forward it to the AXI domain. The sweep keeps the gated clock running
    // throughout a core reset, so the clear takes effect.
    always @(posedge gated_clk) begin
        if (!reset_sync_n) begin
            access_done <= 1'b0;
            access_read_data <= 32'd0;
        end else begin
            access_done <= write_now | merge | read_finish;
            if (read_finish) begin
                case (access_kind)
                    PHASE: access_read_data <= phase_read_data;
                    FREQUENCY: access_read_data <= frequency_read_data;
                    default: access_read_data <= drift_read_data;
                endcase
            end
        end
    end

    assign access_busy = access_state != IDLE;

    // tones between their loop read and write-back
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= 16'd0;
        end else begin
            assert (!(loop_read_request && loop_write_valid));
            assert (!(loop_last_valid && (loop_read_request || loop_write_valid)));
            assert (!(loop_read_request && window[loop_read_tone]));
            assert (!(phasor_read_request && window[phasor_read_tone]));
            if (loop_write_valid) begin
                window[loop_write_tone] <= 1'b0;
            end
            if (loop_read_request) begin
                window[loop_read_tone] <= 1'b1;
            end
        end
    end

    // port B of every RAM and port A of the integrator
    wire [31:0] nominal_word;
    wire        sweep_nominal;

    assign nominal_word = nominal_frequency[32 * sweep_address[3:0] +: 32];
    assign sweep_nominal = sweep_address[7:4] == 4'd0;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_enable <= 1'b0;
            phase_write <= 1'b0;
            phase_address <= 8'd0;
            phase_data <= 32'd0;
            frequency_enable <= 1'b0;
            frequency_write <= 1'b0;
            frequency_address <= 8'd0;
            frequency_data <= 32'd0;
            drift_enable <= 1'b0;
            drift_write <= 1'b0;
            drift_address <= 8'd0;
            drift_data <= 32'd0;
            error_enable <= 1'b0;
            error_write <= 1'b0;
            error_address <= 8'd0;
            error_data <= 32'd0;
        end else if (sweep_active) begin
            phase_enable <= 1'b1;
            phase_write <= 1'b1;
            phase_address <= sweep_address;
            phase_data <= 32'd0;
            frequency_enable <= 1'b1;
            frequency_write <= 1'b1;
            frequency_address <= sweep_address;
            frequency_data <= sweep_nominal ? nominal_word : 32'd0;
            drift_enable <= 1'b1;
            drift_write <= 1'b1;
            drift_address <= sweep_address;
            drift_data <= 32'd0;
            error_enable <= 1'b0;
            error_write <= 1'b0;
        end else if (loop_write_valid) begin
            // a held register write takes the place of the loop's result
            phase_enable <= 1'b1;
            phase_write <= 1'b1;
            phase_address <= {4'd0, loop_write_tone};
            phase_data <= (merge && kind_select[0]) ? access_data : loop_write_phase;
            frequency_enable <= 1'b1;
            frequency_write <= 1'b1;
            frequency_address <= {4'd0, loop_write_tone};
            frequency_data <= (merge && kind_select[1]) ? access_data : loop_write_frequency;
            drift_enable <= 1'b1;
            drift_write <= 1'b1;
            drift_address <= {4'd0, loop_write_tone};
            drift_data <= (merge && kind_select[2]) ? access_data : loop_write_drift;
            error_enable <= loop_write_lock | (merge & kind_select[3]);
            error_write <= 1'b1;
            error_address <= {4'd1, loop_write_tone};
            error_data <= (merge && kind_select[3]) ? access_data : {{8{loop_write_error[23]}}, loop_write_error};
        end else if (loop_last_valid) begin
            // theta_last takes the old theta, which the capture holds now
            phase_enable <= 1'b1;
            phase_write <= 1'b1;
            phase_address <= {4'd1, loop_last_tone};
            phase_data <= phase_read_data;
            frequency_enable <= 1'b0;
            drift_enable <= 1'b0;
            error_enable <= 1'b0;
        end else if (loop_read_request) begin
            phase_enable <= 1'b1;
            phase_write <= 1'b0;
            phase_address <= {4'd0, loop_read_tone};
            frequency_enable <= 1'b1;
            frequency_write <= 1'b0;
            frequency_address <= {4'd0, loop_read_tone};
            drift_enable <= 1'b1;
            drift_write <= 1'b0;
            drift_address <= {4'd0, loop_read_tone};
            error_enable <= 1'b1;
            error_write <= 1'b0;
            error_address <= {4'd1, loop_read_tone};
        end else begin
            // register words, LAST_ERROR at word 16 + t through port B
            phase_enable <= (write_now | read_now) & kind_select[0];
            frequency_enable <= (write_now | read_now) & kind_select[1];
            drift_enable <= (write_now | read_now) & (kind_select[2] | kind_select[3]);
            error_enable <= 1'b0;
            phase_write <= access_write;
            frequency_write <= access_write;
            drift_write <= access_write;
            error_write <= 1'b0;
            phase_address <= {4'd0, access_tone};
            frequency_address <= {4'd0, access_tone};
            drift_address <= {3'd0, kind_select[3], access_tone};
            phase_data <= access_data;
            frequency_data <= access_data;
            drift_data <= access_data;
        end
    end

    assign ports_active = phase_enable | frequency_enable | drift_enable | error_enable;

endmodule
