module nbt_init_sweep (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       reset_sync_n,
    input  wire [3:0] groups_ready,

    output wire       sweep_active,
    output reg  [7:0] sweep_address,
    output reg        sweep_done,
    output reg        core_running,
    output reg        core_ready
);

    assign sweep_active = ~sweep_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_address <= 8'd0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep_address <= sweep_address + 8'd1;
            sweep_done <= sweep_address == 8'd255;
        end
    end

    // The groups raise config_ready when their own sweeps have ended.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_running <= 1'b0;
        end else if (sweep_done && groups_ready == 4'b1111) begin
            core_running <= 1'b1;
        end
    end

    // The AXI domain reads this flag, so its clear is synchronous.
    always @(posedge clk) begin
        core_ready <= reset_sync_n & (core_ready | core_running);
    end

endmodule
