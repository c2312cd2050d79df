module nbt_request_handshake (
    input  wire        axi_clk,
    input  wire        axi_handshake_reset_n,
    input  wire        issue_valid,
    input  wire        issue_write,
    input  wire [15:0] issue_address,
    input  wire [31:0] issue_data,
    output wire        answer_valid,
    output wire [31:0] answer_data,

    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        core_reset_sync_n,
    input  wire        core_handshake_reset_n,
    output reg         core_request_valid,
    output reg         core_request_write,
    output reg  [15:0] core_request_address,
    output reg  [31:0] core_request_data,
    input  wire        core_response_valid,
    input  wire [31:0] core_response_data
);

    // axi side, read by the core
    reg        request_toggle;
    reg        request_write;
    reg [15:0] request_address;
    reg [31:0] request_data;

    // axi side, own use
    reg        answer_seen;

    // core side, read by the axi side
    reg        answer_toggle;
    reg [31:0] answer_word;

    // core side, own use
    reg        request_seen;
    reg        request_open;
    reg        answer_discard;

    wire request_pending;
    wire answer_accepted;

    // request, axi domain
    always @(posedge axi_clk) begin
        if (!axi_handshake_reset_n) begin
            request_toggle <= 1'b0;
            request_write <= 1'b0;
            request_address <= 16'd0;
            request_data <= 32'd0;
        end else if (issue_valid) begin
            request_toggle <= ~request_toggle;
            request_write <= issue_write;
            request_address <= issue_address;
            request_data <= issue_data;
        end
    end

    // answer, axi domain
    always @(posedge axi_clk) begin
        if (!axi_handshake_reset_n)
            answer_seen <= 1'b0;
        else
            answer_seen <= answer_toggle;
    end

    assign answer_valid = axi_handshake_reset_n & (answer_toggle != answer_seen);
    assign answer_data = answer_word;

    // request, core domain
    // The core side clears through its data inputs under the core reset with
    // synchronized assertion. An asynchronous clear here could change the
    // inputs of the answer toggle just before an edge and leave it metastable.
    assign request_pending = core_handshake_reset_n & ~request_open & (request_toggle != request_seen);

    always @(posedge core_clk) begin
        if (!core_reset_sync_n) begin
            request_seen <= 1'b0;
            core_request_valid <= 1'b0;
            core_request_write <= 1'b0;
            core_request_address <= 16'd0;
            core_request_data <= 32'd0;
        end else begin
            core_request_valid <= request_pending;
            if (!core_handshake_reset_n)
                request_seen <= 1'b0;
            else if (request_pending)
                request_seen <= request_toggle;
            if (request_pending) begin
                core_request_write <= request_write;
                core_request_address <= request_address;
                core_request_data <= request_data;
            end
        end
    end

    // A request that was open when the handshake reset came is still answered
    // by the core. That answer is dropped, so the toggles stay in step.
    assign answer_accepted = core_response_valid & request_open;

    always @(posedge core_clk) begin
        if (!core_reset_sync_n) begin
            request_open <= 1'b0;
            answer_discard <= 1'b0;
        end else begin
            request_open <= request_pending | (request_open & ~core_response_valid);
            answer_discard <= request_open & ~core_response_valid & (answer_discard | ~core_handshake_reset_n);
        end
    end

    // one answer per request
    // The asynchronous core reset qualifies the check, because the registers
    // above keep a random start state until the synchronized reset arrives.
    always @(posedge core_clk) begin
        if (core_reset_n && core_reset_sync_n) begin
            assert (!core_response_valid || request_open);
        end
    end

    // answer, core domain
    always @(posedge core_clk) begin
        if (!core_handshake_reset_n) begin
            answer_toggle <= 1'b0;
            answer_word <= 32'd0;
        end else if (answer_accepted & ~answer_discard) begin
            answer_toggle <= ~answer_toggle;
            answer_word <= core_response_data;
        end
    end

endmodule
