module nbt_frequency_history (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reset_sync_n,
    input  wire        test_mode,

    input  wire        sweep_active,
    input  wire [7:0]  sweep_address,

    input  wire        capture_valid,
    input  wire [31:0] capture_frequency,
    input  wire [23:0] capture_error,

    input  wire        access_start,
    input  wire [7:0]  access_entry,
    input  wire        access_half,
    output reg         access_done,
    output reg  [31:0] access_read_data,

    output reg  [7:0]  pointer,

    output reg         ram_enable,
    output reg         ram_write,
    output reg  [7:0]  ram_address,
    output reg  [63:0] ram_write_data,
    input  wire [63:0] ram_read_data
);

    reg        access_waiting;
    reg [2:0]  read_delay;

    wire        read_now;
    wire        read_finish;
    wire        clock_enable;
    wire        gated_clk;

    // capture first, register reads in the free cycles
    assign read_now = access_waiting & ~sweep_active & ~capture_valid;
    assign clock_enable = sweep_active | capture_valid | access_start | access_waiting
                        | (read_delay != 3'd0) | ram_enable | access_done;

    nbt_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            ram_address <= 8'd0;
            ram_write_data <= 64'd0;
        end else if (sweep_active) begin
            ram_enable <= 1'b1;
            ram_write <= 1'b1;
            ram_address <= sweep_address;
            ram_write_data <= 64'd0;
        end else if (capture_valid) begin
            ram_enable <= 1'b1;
            ram_write <= 1'b1;
            ram_address <= pointer;
            ram_write_data <= {{8{capture_error[23]}}, capture_error, capture_frequency};
        end else begin
            ram_enable <= read_now;
            ram_write <= 1'b0;
            ram_address <= access_entry;
        end
    end

    // register reads
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_waiting <= 1'b0;
            read_delay <= 3'd0;
        end else begin
            if (access_start) begin
                access_waiting <= 1'b1;
            end else if (read_now) begin
                access_waiting <= 1'b0;
                read_delay <= 3'd3;
            end else if (read_delay != 3'd0) begin
                read_delay <= read_delay - 3'd1;
            end
        end
    end

    assign read_finish = ~access_start & ~read_now & (read_delay == 3'd1);

    // pointer and register answer
    // Cleared through the data inputs, because the core-side registers
    // forward them to the AXI domain. The sweep keeps the gated clock running
    // throughout a core reset, so the clear takes effect.
    always @(posedge gated_clk) begin
        if (!reset_sync_n) begin
            pointer <= 8'd0;
            access_done <= 1'b0;
            access_read_data <= 32'd0;
        end else begin
            if (!sweep_active && capture_valid) begin
                pointer <= pointer + 8'd1;
            end
            access_done <= read_finish;
            if (read_finish) begin
                access_read_data <= access_half ? ram_read_data[63:32] : ram_read_data[31:0];
            end
        end
    end

endmodule
