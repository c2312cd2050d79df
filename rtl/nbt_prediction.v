module nbt_prediction (
    input  wire         clk,
    input  wire         update_clk,
    input  wire         rst_n,

    input  wire         beat_valid,
    input  wire [127:0] beat_data,

    input  wire         update_start,
    input  wire         update_complete,
    output wire         update_busy,

    input  wire         accumulate_valid,
    input  wire [1:0]   accumulate_coil,
    input  wire [18:0]  accumulate_re,
    input  wire [18:0]  accumulate_im,

    output reg          residual_valid,
    output reg  [127:0] residual_data,

    output reg  [127:0] taken_residual
);

    integer coil;
    integer lane;

    // update tracking
    // Updates overlap by a few cycles, the next one starting before the last
    // one has completed, so each is tracked by its own running bit. They
    // complete in order, the older first.
    reg  [1:0] running;
    reg        latest;

    wire completing = running[~latest] ? ~latest : latest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 2'b00;
            latest  <= 1'b0;
        end else begin
            if (update_complete) begin
                running[completing] <= 1'b0;
            end
            if (update_start) begin
                running[~latest] <= 1'b1;
                latest           <= ~latest;
            end
        end
    end

    assign update_busy = |running;

    // beat waiting
    // A beat that arrives while an update runs waits for that update alone,
    // even if a newer one starts before it completes.
    reg  waiting;
    reg  waiting_for;

    wire arrival_waits = update_start || running[latest];
    wire arrival_tag   = update_start ? ~latest : latest;
    wire release_wait  = waiting && !running[waiting_for];
    wire emit          = (beat_valid && !arrival_waits) || release_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting     <= 1'b0;
            waiting_for <= 1'b0;
        end else if (beat_valid && arrival_waits) begin
            waiting     <= 1'b1;
            waiting_for <= arrival_tag;
        end else if (release_wait) begin
            waiting     <= 1'b0;
        end
    end

    // prediction buffers
    // The update builds the next prediction in build_*, which is zeroed when
    // it is handed over to current_* at completion. current_* holds S limited
    // to 17 bits, because beyond +-65535 every residual saturates whatever the
    // sample.
    reg  [23:0] build_re   [0:3];
    reg  [23:0] build_im   [0:3];
    reg  [16:0] current_re [0:3];
    reg  [16:0] current_im [0:3];

    wire [23:0] sum_re = build_re[accumulate_coil] + {{5{accumulate_re[18]}}, accumulate_re};
    wire [23:0] sum_im = build_im[accumulate_coil] + {{5{accumulate_im[18]}}, accumulate_im};

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (coil = 0; coil < 4; coil = coil + 1) begin
                build_re[coil]   <= 24'd0;
                build_im[coil]   <= 24'd0;
                current_re[coil] <= 17'd0;
                current_im[coil] <= 17'd0;
            end
        end else begin
            for (coil = 0; coil < 4; coil = coil + 1) begin
                if (update_complete) begin
                    build_re[coil]   <= 24'd0;
                    build_im[coil]   <= 24'd0;
                    if (accumulate_valid && accumulate_coil == coil[1:0]) begin
                        current_re[coil] <= limit(sum_re);
                        current_im[coil] <= limit(sum_im);
                    end else begin
                        current_re[coil] <= limit(build_re[coil]);
                        current_im[coil] <= limit(build_im[coil]);
                    end
                end else if (accumulate_valid && accumulate_coil == coil[1:0]) begin
                    build_re[coil] <= sum_re;
                    build_im[coil] <= sum_im;
                end
            end
        end
    end

    function [16:0] limit;
        input [23:0] value;
        begin
            if (value[23:16] != {8{value[23]}}) begin
                limit = {value[23], {16{~value[23]}}};
            end else begin
                limit = value[16:0];
            end
        end
    endfunction

    // residual r = sat(x - S)
    reg  [127:0] residual_next;
    reg  [17:0]  difference_re;
    reg  [17:0]  difference_im;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            difference_re = {{2{beat_data[32 * lane + 15]}}, beat_data[32 * lane +: 16]} - {current_re[lane][16], current_re[lane]};
            difference_im = {{2{beat_data[32 * lane + 31]}}, beat_data[32 * lane + 16 +: 16]} - {current_im[lane][16], current_im[lane]};
            residual_next[32 * lane +: 16]      = saturate(difference_re);
            residual_next[32 * lane + 16 +: 16] = saturate(difference_im);
        end
    end

    function [15:0] saturate;
        input [17:0] value;
        begin
            if (!value[17] && value[16:15] != 2'b00) begin
                saturate = 16'h7fff;
            end else if (value[17] && value[16:15] != 2'b11) begin
                saturate = 16'h8000;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_valid <= 1'b0;
            residual_data  <= 128'd0;
        end else begin
            residual_valid <= emit;
            if (emit) begin
                residual_data <= residual_next;
            end
        end
    end

    // residual of the beat that the latest update took
    // The next update demodulates it. If that beat still waits when its
    // update starts, the residual is taken when it leaves.
    reg  taken_pending;

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_residual <= 128'd0;
            taken_pending  <= 1'b0;
        end else if (emit && (update_start || taken_pending)) begin
            taken_residual <= residual_next;
            taken_pending  <= 1'b0;
        end else if (update_start) begin
            if (waiting) begin
                taken_pending <= 1'b1;
            end else begin
                taken_residual <= residual_data;
            end
        end
    end

    // hazards the top must exclude
    // Checked only out of reset. A random start state can break any of them
    // at the first edge, before the reset has cleared the unit.
    always @(posedge clk) begin
        if (rst_n) begin
            if (beat_valid) begin
                assert (!waiting);
            end
            if (update_start) begin
                assert (running != 2'b11);
                assert (!beat_valid);
                assert (!taken_pending);
            end
            if (update_complete) begin
                assert (update_busy);
            end
        end
    end

endmodule
