module nbt_register_block (
    input  wire         axi_clk,
    input  wire         axi_reset_n,
    input  wire         axi_reset_sync_n,
    input  wire         axi_handshake_reset_n,
    input  wire         core_clk,
    input  wire         core_reset_n,
    input  wire         core_reset_sync_n,
    input  wire         core_handshake_reset_n,
    input  wire         test_mode,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  s_axi_awaddr,
    input  wire [2:0]   s_axi_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  s_axi_araddr,
    input  wire [2:0]   s_axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    output wire [15:0]  tone_enable,
    output wire [15:0]  notch_enable,
    output wire [31:0]  loop_gain,
    output wire [19:0]  lock_threshold,
    output wire [3:0]   history_tone,
    output wire [63:0]  step_shift,
    output wire [511:0] nominal_frequency,

    input  wire         core_ready,
    output wire         core_request_valid,
    output wire         core_request_write,
    output wire [15:0]  core_request_address,
    output wire [31:0]  core_request_data,
    input  wire         core_response_valid,
    input  wire [31:0]  core_response_data
);

    localparam [31:0] IDENTIFIER = 32'h4E42_5401;

    localparam [1:0] RESPONSE_OKAY = 2'b00;
    localparam [1:0] RESPONSE_SLVERR = 2'b10;
    localparam [1:0] RESPONSE_DECERR = 2'b11;

    // address classes
    localparam [2:0] CLASS_UNMAPPED = 3'd0;
    localparam [2:0] CLASS_AXI_READ_ONLY = 3'd1;
    localparam [2:0] CLASS_AXI_READ_WRITE = 3'd2;
    localparam [2:0] CLASS_CORE_READ_ONLY = 3'd3;
    localparam [2:0] CLASS_CORE_READ_WRITE = 3'd4;

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_READ = 3'd1;
    localparam [2:0] STATE_WRITE = 3'd2;
    localparam [2:0] STATE_CORE = 3'd3;
    localparam [2:0] STATE_RESPOND = 3'd4;

    function [2:0] address_class;
        input [15:2] address;
        begin
            casez ({address, 2'b00})
                16'h0000,
                16'h0004: address_class = CLASS_AXI_READ_ONLY;
                16'h0008,
                16'h000C,
                16'h0010,
                16'h0014,
                16'h0018,
                16'h0020,
                16'h0024,
                16'b0000_0000_10??_??00: address_class = CLASS_AXI_READ_WRITE;
                16'h1100,
                16'h1104,
                16'b0010_0???_????_??00,
                16'b01??_0???_????_??00,
                16'b01??_1000_0000_0100: address_class = CLASS_CORE_READ_ONLY;
                16'b0001_0000_????_??00,
                16'h1108,
                16'b01??_1000_0000_0000,
                16'b01??_1000_0000_1000: address_class = CLASS_CORE_READ_WRITE;
                default: address_class = CLASS_UNMAPPED;
            endcase
        end
    endfunction

    function core_side;
        input [2:0] class_value;
        begin
            core_side = (class_value == CLASS_CORE_READ_ONLY) | (class_value == CLASS_CORE_READ_WRITE);
        end
    endfunction

    function [31:0] merge_bytes;
        input [31:0] old_value;
        input [31:0] new_value;
        input [3:0]  strobe;
        integer lane;
        begin
            for (lane = 0; lane < 4; lane = lane + 1)
                merge_bytes[8 * lane +: 8] = strobe[lane] ? new_value[8 * lane +: 8] : old_value[8 * lane +: 8];
        end
    endfunction

    // port registers
    reg         awready_register;
    reg         wready_register;
    reg         arready_register;
    reg         bvalid_register;
    reg  [1:0]  bresp_register;
    reg         rvalid_register;
    reg  [1:0]  rresp_register;
    reg  [31:0] rdata_register;

    // record of the access in service, cleared by the axi reset only
    reg  [2:0]  access_state;
    reg         access_write;
    reg  [15:2] access_address;
    reg  [2:0]  access_class;
    reg         access_cancelled;
    reg         write_data_held;
    reg  [31:0] write_data;
    reg  [3:0]  write_strobe;
    reg         read_priority;
    reg         core_ready_seen;

    // configuration, cleared through the data inputs
    reg  [15:0] tone_enable_register;
    reg  [15:0] notch_enable_register;
    reg  [19:0] loop_gain_register;
    reg  [19:0] lock_threshold_register;
    reg  [3:0]  history_tone_register;
    reg  [31:0] step_shift_low_register;
    reg  [31:0] step_shift_high_register;
    reg  [31:0] nominal_frequency_register [0:15];

    wire [2:0]  read_class;
    wire [2:0]  write_class;
    wire        core_side_open;
    wire        read_allowed;
    wire        write_allowed;
    wire        address_free;
    wire        grant_read;
    wire        grant_write;
    wire        read_handshake;
    wire        write_handshake;
    wire        response_handshake;
    wire        access_core_side;
    wire        cancel_now;
    wire        write_ready;
    wire        write_core_request;
    wire        write_local;
    wire [1:0]  write_direct_response;
    wire        issue_valid;
    wire        answer_valid;
    wire [31:0] answer_data;
    wire [31:0] loop_gain_word;
    wire [31:0] local_read_data;
    wire [31:0] merged_word;
    wire        control_write;
    wire        frequency_write;
    wire        control_clock;
    wire        frequency_clock;
    reg  [31:0] control_read_data;
    reg  [2:0]  next_state;

    // address phase, bits 1 and 0 ignored
    assign read_class = address_class(s_axi_araddr[15:2]);
    assign write_class = address_class(s_axi_awaddr[15:2]);
    assign core_side_open = core_ready_seen & axi_handshake_reset_n;
    assign read_allowed = s_axi_arvalid & (~core_side(read_class) | core_side_open);
    assign write_allowed = s_axi_awvalid & (~core_side(write_class) | core_side_open);
    assign address_free = (access_state == STATE_IDLE) & ~arready_register & ~awready_register;
    assign grant_read = address_free & read_allowed & (~write_allowed | read_priority);
    assign grant_write = address_free & write_allowed & ~grant_read;
    assign read_handshake = arready_register & s_axi_arvalid;
    assign write_handshake = awready_register & s_axi_awvalid;
    assign response_handshake = (bvalid_register & s_axi_bready) | (rvalid_register & s_axi_rready);

    // execution
    assign access_core_side = core_side(access_class);
    assign cancel_now = access_cancelled | ~axi_handshake_reset_n;
    assign write_ready = (access_state == STATE_WRITE) & write_data_held;
    assign write_core_request = (access_class == CLASS_CORE_READ_WRITE) & (write_strobe == 4'hF);
    assign write_local = write_ready & (access_class == CLASS_AXI_READ_WRITE);
    assign write_direct_response = (access_class == CLASS_UNMAPPED) ? RESPONSE_DECERR :
                                   (access_class == CLASS_AXI_READ_ONLY) ? RESPONSE_SLVERR :
                                   access_core_side ? RESPONSE_SLVERR :
                                   RESPONSE_OKAY;
    assign issue_valid = ~cancel_now & (((access_state == STATE_READ) & access_core_side) | (write_ready & write_core_request));

    always @(*) begin
        next_state = access_state;
        case (access_state)
            STATE_IDLE: begin
                if (read_handshake)
                    next_state = STATE_READ;
                else if (write_handshake)
                    next_state = STATE_WRITE;
            end
            STATE_READ: begin
                if (issue_valid)
                    next_state = STATE_CORE;
                else
                    next_state = STATE_RESPOND;
            end
            STATE_WRITE: begin
                if (issue_valid)
                    next_state = STATE_CORE;
                else if (write_data_held)
                    next_state = STATE_RESPOND;
            end
            STATE_CORE: begin
                if (answer_valid | ~axi_handshake_reset_n)
                    next_state = STATE_RESPOND;
            end
            STATE_RESPOND: begin
                if (response_handshake)
                    next_state = STATE_IDLE;
            end
            default: next_state = STATE_IDLE;
        endcase
    end

    // access record
    always @(posedge axi_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            access_state <= STATE_IDLE;
            access_write <= 1'b0;
            access_address <= 14'd0;
            access_class <= CLASS_UNMAPPED;
            access_cancelled <= 1'b0;
            read_priority <= 1'b0;
            core_ready_seen <= 1'b0;
        end else begin
            access_state <= next_state;
            access_cancelled <= (next_state != STATE_IDLE) & (access_cancelled | ~axi_handshake_reset_n);
            core_ready_seen <= core_ready;
            if (read_handshake) begin
                access_write <= 1'b0;
                access_address <= s_axi_araddr[15:2];
                access_class <= read_class;
                read_priority <= 1'b0;
            end else if (write_handshake) begin
                access_write <= 1'b1;
                access_address <= s_axi_awaddr[15:2];
                access_class <= write_class;
                read_priority <= 1'b1;
            end
        end
    end

    // address and data channels
    always @(posedge axi_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            arready_register <= 1'b0;
            awready_register <= 1'b0;
            wready_register <= 1'b0;
            write_data_held <= 1'b0;
            write_data <= 32'd0;
            write_strobe <= 4'd0;
        end else begin
            arready_register <= grant_read;
            awready_register <= grant_write;
            wready_register <= s_axi_wvalid & ~write_data_held & ~wready_register;
            if (wready_register & s_axi_wvalid) begin
                write_data_held <= 1'b1;
                write_data <= s_axi_wdata;
                write_strobe <= s_axi_wstrb;
            end else if ((access_state == STATE_RESPOND) & access_write & response_handshake) begin
                write_data_held <= 1'b0;
            end
        end
    end

    // response channels
    always @(posedge axi_clk or negedge axi_reset_n) begin
        if (!axi_reset_n) begin
            bvalid_register <= 1'b0;
            bresp_register <= RESPONSE_OKAY;
            rvalid_register <= 1'b0;
            rresp_register <= RESPONSE_OKAY;
            rdata_register <= 32'd0;
        end else begin
            if (bvalid_register & s_axi_bready)
                bvalid_register <= 1'b0;
            if (rvalid_register & s_axi_rready)
                rvalid_register <= 1'b0;

            if ((access_state == STATE_READ) & ~issue_valid) begin
                rvalid_register <= 1'b1;
                if (access_class == CLASS_UNMAPPED) begin
                    rresp_register <= RESPONSE_DECERR;
                    rdata_register <= 32'd0;
                end else if (access_core_side) begin
                    rresp_register <= RESPONSE_SLVERR;
                    rdata_register <= 32'd0;
                end else begin
                    rresp_register <= RESPONSE_OKAY;
                    rdata_register <= local_read_data;
                end
            end

            if (write_ready & ~issue_valid) begin
                bvalid_register <= 1'b1;
                bresp_register <= write_direct_response;
            end

            if ((access_state == STATE_CORE) & (answer_valid | ~axi_handshake_reset_n)) begin
                if (access_write) begin
                    bvalid_register <= 1'b1;
                    bresp_register <= answer_valid ? RESPONSE_OKAY : RESPONSE_SLVERR;
                end else begin
                    rvalid_register <= 1'b1;
                    rresp_register <= answer_valid ? RESPONSE_OKAY : RESPONSE_SLVERR;
                    rdata_register <= answer_valid ? answer_data : 32'd0;
                end
            end
        end
    end

    assign s_axi_awready = awready_register;
    assign s_axi_wready = wready_register;
    assign s_axi_arready = arready_register;
    assign s_axi_bvalid = bvalid_register;
    assign s_axi_bresp = bresp_register;
    assign s_axi_rvalid = rvalid_register;
    assign s_axi_rresp = rresp_register;
    assign s_axi_rdata = rdata_register;

    // axi-side read data
    assign loop_gain_word = {3'd0, loop_gain_register[19:15], 3'd0, loop_gain_register[14:10], 3'd0, loop_gain_register[9:5], 3'd0, loop_gain_register[4:0]};

    always @(*) begin
        case (access_address[5:2])
            4'h0: control_read_data = IDENTIFIER;
            4'h1: control_read_data = {31'd0, core_ready_seen};
            4'h2: control_read_data = {16'd0, tone_enable_register};
            4'h3: control_read_data = {16'd0, notch_enable_register};
            4'h4: control_read_data = loop_gain_word;
            4'h5: control_read_data = {12'd0, lock_threshold_register};
            4'h6: control_read_data = {28'd0, history_tone_register};
            4'h8: control_read_data = step_shift_low_register;
            4'h9: control_read_data = step_shift_high_register;
            default: control_read_data = 32'd0;
        endcase
    end

    assign local_read_data = access_address[7] ? nominal_frequency_register[access_address[5:2]] : control_read_data;

    // register banks
    // The gated clocks also run while the synchronized reset is asserted,
    // because the banks are cleared through their data inputs.
    assign merged_word = merge_bytes(local_read_data, write_data, write_strobe);
    assign control_write = write_local & ~access_address[7];
    assign frequency_write = write_local & access_address[7];

    nbt_clock_gate u_control_gate (
        .clk       (axi_clk),
        .enable    (control_write | ~axi_reset_sync_n),
        .test_mode (test_mode),
        .gated_clk (control_clock)
    );

    nbt_clock_gate u_frequency_gate (
        .clk       (axi_clk),
        .enable    (frequency_write | ~axi_reset_sync_n),
        .test_mode (test_mode),
        .gated_clk (frequency_clock)
    );

    always @(posedge control_clock) begin
        if (!axi_reset_sync_n) begin
            tone_enable_register <= 16'd0;
            notch_enable_register <= 16'd0;
            loop_gain_register <= 20'd0;
            lock_threshold_register <= 20'd0;
            history_tone_register <= 4'd0;
            step_shift_low_register <= 32'd0;
            step_shift_high_register <= 32'd0;
        end else if (control_write) begin
            case (access_address[5:2])
                4'h2: tone_enable_register <= merged_word[15:0];
                4'h3: notch_enable_register <= merged_word[15:0];
                4'h4: loop_gain_register <= {merged_word[28:24], merged_word[20:16], merged_word[12:8], merged_word[4:0]};
                4'h5: lock_threshold_register <= merged_word[19:0];
                4'h6: history_tone_register <= merged_word[3:0];
                4'h8: step_shift_low_register <= merged_word;
                4'h9: step_shift_high_register <= merged_word;
                default: ;
            endcase
        end
    end

    genvar tone;
    generate
        for (tone = 0; tone < 16; tone = tone + 1) begin : frequency_word
            always @(posedge frequency_clock) begin
                if (!axi_reset_sync_n)
                    nominal_frequency_register[tone] <= 32'd0;
                else if (frequency_write & (access_address[5:2] == tone))
                    nominal_frequency_register[tone] <= merged_word;
            end

            assign nominal_frequency[32 * tone +: 32] = nominal_frequency_register[tone];
        end
    endgenerate

    assign tone_enable = tone_enable_register;
    assign notch_enable = notch_enable_register;
    assign loop_gain = loop_gain_word;
    assign lock_threshold = lock_threshold_register;
    assign history_tone = history_tone_register;
    assign step_shift = {step_shift_high_register, step_shift_low_register};

    // core-side requests
    nbt_request_handshake u_request_handshake (
        .axi_clk                (axi_clk),
        .axi_handshake_reset_n  (axi_handshake_reset_n),
        .issue_valid            (issue_valid),
        .issue_write            (access_write),
        .issue_address          ({access_address, 2'b00}),
        .issue_data             (write_data),
        .answer_valid           (answer_valid),
        .answer_data            (answer_data),
        .core_clk               (core_clk),
        .core_reset_n           (core_reset_n),
        .core_reset_sync_n      (core_reset_sync_n),
        .core_handshake_reset_n (core_handshake_reset_n),
        .core_request_valid     (core_request_valid),
        .core_request_write     (core_request_write),
        .core_request_address   (core_request_address),
        .core_request_data      (core_request_data),
        .core_response_valid    (core_response_valid),
        .core_response_data     (core_response_data)
    );

endmodule
