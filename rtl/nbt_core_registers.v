module nbt_core_registers (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reset_sync_n,

    input  wire         request_valid,
    input  wire         request_write,
    input  wire [15:2]  request_address,
    input  wire [31:0]  request_data,
    output reg          response_valid,
    output reg  [31:0]  response_data,
    output reg          request_open,

    output wire         loop_start,
    output wire [1:0]   loop_kind,
    output wire [3:0]   loop_tone,
    input  wire         loop_done,
    input  wire [31:0]  loop_read_data,

    output wire         history_start,
    output wire [7:0]   history_entry,
    output wire         history_half,
    input  wire         history_done,
    input  wire [31:0]  history_read_data,
    input  wire [7:0]   history_pointer,

    input  wire [31:0]  frame_count,
    input  wire         short_frame_seen,
    input  wire         missing_last_seen,

    output reg  [3:0]   config_valid,
    output reg          config_write,
    output reg  [9:0]   config_address,
    output reg  [31:0]  config_write_data,
    input  wire [3:0]   config_ready,
    input  wire [3:0]   config_read_valid,
    input  wire [127:0] config_read_data
);

    reg [1:0]  frame_status;
    reg        group_waiting;
    reg        group_open;
    reg [1:0]  group;
    reg        group_answer_valid;
    reg [31:0] group_answer_data;

    // decode, the register block forwards only valid core-side addresses
    wire is_loop;
    wire is_local;
    wire is_history;
    wire is_group;

    assign is_loop = request_address[15:8] == 8'h10;
    assign is_local = request_address[15:8] == 8'h11;
    assign is_history = request_address[15:12] == 4'h2;
    assign is_group = request_address[15:14] == 2'b01;

    assign loop_start = request_valid & is_loop;
    assign loop_kind = request_address[7:6];
    assign loop_tone = request_address[5:2];

    assign history_start = request_valid & is_history;
    assign history_entry = request_address[10:3];
    assign history_half = request_address[2];

    // frame status, set wins over a clear in the same cycle
    wire       status_write;
    wire [1:0] status_set;

    assign status_write = request_valid & is_local & request_write & (request_address[3:2] == 2'd2);
    assign status_set = {missing_last_seen, short_frame_seen};

    always @(posedge clk) begin
        if (!reset_sync_n) begin
            frame_status <= 2'd0;
        end else if (status_write) begin
            frame_status <= (frame_status & ~request_data[1:0]) | status_set;
        end else begin
            frame_status <= frame_status | status_set;
        end
    end

    // coil-group windows
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_waiting <= 1'b0;
            group_open <= 1'b0;
            group <= 2'd0;
            config_valid <= 4'd0;
            config_write <= 1'b0;
            config_address <= 10'd0;
            config_write_data <= 32'd0;
        end else begin
            config_valid <= 4'd0;
            if (request_valid && is_group) begin
                group_waiting <= 1'b1;
                group <= request_address[13:12];
                config_write <= request_write;
                config_address <= request_address[11:2];
                config_write_data <= request_data;
            end else if (group_waiting && config_ready[group]) begin
                group_waiting <= 1'b0;
                group_open <= 1'b1;
                config_valid[group] <= 1'b1;
            end else if (group_open && config_read_valid[group]) begin
                group_open <= 1'b0;
            end
        end
    end

    // The groups clear their answer pins asynchronously, so the answer is
    // registered here once more and cleared through the data inputs.
    always @(posedge clk) begin
        if (!reset_sync_n) begin
            group_answer_valid <= 1'b0;
            group_answer_data <= 32'd0;
        end else begin
            group_answer_valid <= group_open & config_read_valid[group];
            if (group_open && config_read_valid[group]) begin
                group_answer_data <= config_read_data[32 * group +: 32];
            end
        end
    end

    // responses
    // Cleared through the data inputs, because the request handshake takes
    // its answer from these registers in the cycle after they load. Every
    // register that they load from is cleared in the same way.
    always @(posedge clk) begin
        if (!reset_sync_n) begin
            response_valid <= 1'b0;
            response_data <= 32'd0;
            request_open <= 1'b0;
        end else begin
            response_valid <= 1'b0;
            if (response_valid) begin
                request_open <= 1'b0;
            end
            if (request_valid) begin
                if (rst_n) begin
                    assert (!request_open || response_valid);
                    assert (is_loop | is_local | is_history | is_group);
                end
                request_open <= 1'b1;
            end
            if (request_valid && is_local) begin
                response_valid <= 1'b1;
                case (request_address[3:2])
                    2'd0: response_data <= {24'd0, history_pointer};
                    2'd1: response_data <= frame_count;
                    default: response_data <= {30'd0, frame_status};
                endcase
            end else if (loop_done) begin
                response_valid <= 1'b1;
                response_data <= loop_read_data;
            end else if (history_done) begin
                response_valid <= 1'b1;
                response_data <= history_read_data;
            end else if (group_answer_valid) begin
                response_valid <= 1'b1;
                response_data <= group_answer_data;
            end
        end
    end

endmodule
