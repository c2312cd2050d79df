module nbt_group_config (
    input  wire        clk,
    input  wire        history_clk,
    input  wire        rst_n,

    input  wire        config_valid,
    input  wire        config_write,
    input  wire [9:0]  config_address,
    input  wire [31:0] config_write_data,
    output reg         config_ready,
    output reg         config_read_valid,
    output reg  [31:0] config_read_data,

    input  wire        sweep_done,
    input  wire [7:0]  sweep_address,
    input  wire        update_start,
    output wire [3:0]  capture_tone,
    output wire        capture_freeze,

    input  wire        capture_valid,
    input  wire [1:0]  capture_coil,
    input  wire [31:0] capture_re,
    input  wire [31:0] capture_im,

    output reg         history_enable,
    output reg         history_write,
    output reg  [7:0]  history_address,
    output reg  [63:0] history_write_data,
    input  wire [63:0] history_read_data
);

    localparam [9:0] ADDRESS_TONE    = 10'h200;
    localparam [9:0] ADDRESS_POINTER = 10'h201;
    localparam [9:0] ADDRESS_CONTROL = 10'h202;

    // request register at the pin
    // It also holds one request presented in the cycle before config_ready
    // falls, until the request ahead of it has been answered.
    reg        request_pending;
    reg        request_write;
    reg  [9:0] request_address;
    reg  [3:0] request_data;

    reg        read_busy;
    reg        read_issued;
    reg  [2:0] read_stage;
    reg  [7:0] read_entry;
    reg        read_upper;

    // only the tone and FREEZE bits are writable
    wire unused_write_data = ^config_write_data[31:4];

    wire take = request_pending && !read_busy && sweep_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_pending <= 1'b0;
            request_write   <= 1'b0;
            request_address <= 10'd0;
            request_data    <= 4'd0;
        end else if (config_valid) begin
            request_pending <= 1'b1;
            request_write   <= config_write;
            request_address <= config_address;
            request_data    <= config_write_data[3:0];
        end else if (take) begin
            request_pending <= 1'b0;
        end
    end

    // configuration words
    reg  [3:0] history_tone;
    reg        history_freeze;
    reg  [5:0] history_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_tone   <= 4'd0;
            history_freeze <= 1'b0;
        end else if (take && request_write) begin
            if (request_address == ADDRESS_TONE) begin
                history_tone <= request_data[3:0];
            end
            if (request_address == ADDRESS_CONTROL) begin
                history_freeze <= request_data[0];
            end
        end
    end

    // sampled once per update
    // The first slot issues in the start cycle itself, so it takes the
    // registers directly.
    reg  [3:0] active_tone;
    reg        active_freeze;

    assign capture_tone   = update_start ? history_tone : active_tone;
    assign capture_freeze = update_start ? history_freeze : active_freeze;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_tone   <= 4'd0;
            active_freeze <= 1'b0;
        end else if (update_start) begin
            active_tone   <= history_tone;
            active_freeze <= history_freeze;
        end
    end

    // history RAM port: sweep, then capture, then register reads
    wire history_read_start = read_busy && !read_issued && !capture_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_enable  <= 1'b0;
            history_write   <= 1'b0;
            history_address <= 8'd0;
            history_pointer <= 6'd0;
        end else if (!sweep_done) begin
            history_enable  <= 1'b1;
            history_write   <= 1'b1;
            history_address <= sweep_address;
        end else if (capture_valid) begin
            history_enable  <= 1'b1;
            history_write   <= 1'b1;
            history_address <= {history_pointer, capture_coil};
            if (capture_coil == 2'd3) begin
                history_pointer <= history_pointer + 6'd1;
            end
        end else begin
            history_enable  <= history_read_start;
            history_write   <= 1'b0;
            history_address <= read_entry;
        end
    end

    // capture data, zero from reset until the sweep has ended
    always @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history_write_data <= 64'd0;
        end else begin
            history_write_data <= {capture_im, capture_re};
        end
    end

    // register reads of the history
    // The data reaches the wrapper's read register three cycles after the
    // request has been loaded into the port registers.
    wire take_history = take && !request_write && !request_address[9];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy   <= 1'b0;
            read_issued <= 1'b0;
            read_stage  <= 3'd0;
            read_entry  <= 8'd0;
            read_upper  <= 1'b0;
        end else begin
            read_stage <= {read_stage[1:0], history_read_start};
            if (take_history) begin
                read_busy   <= 1'b1;
                read_issued <= 1'b0;
                read_entry  <= request_address[8:1];
                read_upper  <= request_address[0];
            end else begin
                if (history_read_start) begin
                    read_issued <= 1'b1;
                end
                if (read_stage[2]) begin
                    read_busy <= 1'b0;
                end
            end
        end
    end

    // answers
    reg  [31:0] register_value;

    always @(*) begin
        case (request_address)
            ADDRESS_TONE:    register_value = {28'd0, history_tone};
            ADDRESS_POINTER: register_value = {24'd0, history_pointer, 2'd0};
            ADDRESS_CONTROL: register_value = {31'd0, history_freeze};
            default:         register_value = 32'd0;
        endcase
    end

    wire answer_now     = take && !take_history;
    wire read_busy_next = take_history || (read_busy && !read_stage[2]);
    wire pending_next   = request_pending && !take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_read_valid <= 1'b0;
            config_read_data  <= 32'd0;
            config_ready      <= 1'b0;
        end else begin
            config_read_valid <= answer_now || read_stage[2];
            if (read_stage[2]) begin
                config_read_data <= read_upper ? history_read_data[63:32] : history_read_data[31:0];
            end else if (answer_now) begin
                config_read_data <= request_write ? 32'd0 : register_value;
            end
            config_ready <= sweep_done && !pending_next && !read_busy_next;
        end
    end

    always @(posedge clk) begin
        if (rst_n && config_valid) begin
            assert (!request_pending || take);
        end
    end

endmodule
