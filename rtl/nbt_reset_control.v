// Each raw reset feeds an asynchronous and a synchronous-assertion synchronizer
// on purpose.
/* verilator lint_off SYNCASYNCNET */
module nbt_reset_control (
    input  wire core_clk,
    input  wire axi_clk,
    input  wire core_rst_n,
    input  wire axi_rst_n,
    input  wire test_mode,
    output wire core_reset_n,
    output wire core_reset_sync_n,
    output wire core_handshake_reset_n,
    output wire axi_reset_n,
    output wire axi_reset_sync_n,
    output wire axi_handshake_reset_n
);

    wire either_reset_n;

    assign either_reset_n = core_rst_n & axi_rst_n;

    // core domain
    nbt_reset_sync #(
        .SYNCHRONOUS_ASSERTION (0)
    ) u_core_reset_sync (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    nbt_reset_sync #(
        .SYNCHRONOUS_ASSERTION (1)
    ) u_core_clear_sync (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_sync_n)
    );

    // The core side of the handshake follows the AXI side's handshake reset,
    // not the raw pins. It then enters reset no earlier than the AXI side has
    // stopped looking at the answer toggle, and leaves it after the AXI side.
    nbt_reset_sync #(
        .SYNCHRONOUS_ASSERTION (1)
    ) u_core_handshake_sync (
        .clock       (core_clk),
        .reset_in_n  (axi_handshake_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (core_handshake_reset_n)
    );

    // axi domain
    nbt_reset_sync #(
        .SYNCHRONOUS_ASSERTION (0)
    ) u_axi_reset_sync (
        .clock       (axi_clk),
        .reset_in_n  (axi_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (axi_reset_n)
    );

    nbt_reset_sync #(
        .SYNCHRONOUS_ASSERTION (1)
    ) u_axi_clear_sync (
        .clock       (axi_clk),
        .reset_in_n  (axi_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (axi_reset_sync_n)
    );

    nbt_reset_sync #(
        .SYNCHRONOUS_ASSERTION (1)
    ) u_axi_handshake_sync (
        .clock       (axi_clk),
        .reset_in_n  (either_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (axi_handshake_reset_n)
    );

endmodule
